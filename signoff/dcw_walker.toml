# ============================================================================
# dcw_walker.toml : sign-off configuration of the walker partition
# ============================================================================
include = "signoff/dcw_walker.limits.toml"
design  = "designs/dcw_walker.json"

[files]
synth = "build/dcw_walker/synth/dcw_walker.v"
def   = "build/dcw_walker/final/dcw_walker.def"
gds   = "build/dcw_walker/final/dcw_walker.gds"

# ------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/dcw_walker.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcw_walker.shift.sdc"]

# ------------------------------------------------------------ macros
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

# ------------------------------------------------------------ scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the layout flow after global placement"
