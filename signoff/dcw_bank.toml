# ============================================================================
# dcw_bank.toml : sign-off configuration of the bank partition
# ============================================================================
include = "signoff/dcw_bank.limits.toml"
design  = "designs/dcw_bank.json"

[files]
synth = "build/dcw_bank/synth/dcw_bank.v"
def   = "build/dcw_bank/final/dcw_bank.def"
gds   = "build/dcw_bank/final/dcw_bank.gds"

# ------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/dcw_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcw_bank.shift.sdc"]

# ------------------------------------------------------------ macros
[[macro]]
name  = "fakeram_32x46"
model = ["tb/sram/fakeram_32x46.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

# ------------------------------------------------------------ scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the layout flow after global placement"
