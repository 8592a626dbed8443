# ============================================================================
# dcw_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/dcw_top.limits.toml"
design  = "designs/dcw_top.json"
patience = 4

[files]
synth = "build/dcw_top/synth/dcw_top.v"
def   = "build/dcw_top/final/dcw_top.def"
gds   = "build/dcw_top/final/dcw_top.gds"

# ------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/dcw_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcw_top.shift.sdc"]

# ------------------------------------------------------------ hardened partitions
[[macro]]
name = "dcw_bank"
lef  = "build/dcw_bank/views/dcw_bank.lef"
gds  = "build/dcw_bank/final/dcw_bank.gds"
lib  = { slow = "build/dcw_bank/views/dcw_bank_SS.lib", typical = "build/dcw_bank/views/dcw_bank_TT.lib", fast = "build/dcw_bank/views/dcw_bank_FF.lib" }

[[macro]]
name = "dcw_walker"
lef  = "build/dcw_walker/views/dcw_walker.lef"
gds  = "build/dcw_walker/final/dcw_walker.gds"
lib  = { slow = "build/dcw_walker/views/dcw_walker_SS.lib", typical = "build/dcw_walker/views/dcw_walker_TT.lib", fast = "build/dcw_walker/views/dcw_walker_FF.lib" }

# ------------------------------------------------------------ SRAMs inside the partitions
[[macro]]
name  = "fakeram_32x46"
model = ["tb/sram/fakeram_32x46.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

# ------------------------------------------------------------ clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_reg_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and leave reset through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bus.*", "u_reg_core.*"]
reason = "four-phase request and acknowledge between clk_reg and clk"

# ------------------------------------------------------------ scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the layout flow after global placement"
