# ============================================================================
# dcw_top_f1100.toml : sign-off configuration of the top at 1.1 GHz
# ============================================================================
include = "signoff/dcw_top_f1100.limits.toml"
design  = "designs/dcw_top_f1100.json"
patience = 4

[files]
synth = "build/dcw_top_f1100/synth/dcw_top.v"
def   = "build/dcw_top_f1100/final/dcw_top_f1100.def"
gds   = "build/dcw_top_f1100/final/dcw_top_f1100.gds"

# ------------------------------------------------------------ power
# The supply comes from bumps on the M9 straps, 40 um apart in x and y for
# each rail, the VSS rows 20 um off the VDD rows. A bump's 16 um pad lands
# on its strap over that length, so each bump feeds three points along it.
[power]
mode = "func"
sources.VDD = [
  ["M9",  31.08,  15.50], ["M9",  31.08,  21.50], ["M9",  31.08,  27.50],
  ["M9",  31.08,  55.50], ["M9",  31.08,  61.50], ["M9",  31.08,  67.50],
  ["M9",  31.08,  95.50], ["M9",  31.08, 101.50], ["M9",  31.08, 107.50],
  ["M9",  31.08, 135.50], ["M9",  31.08, 141.50], ["M9",  31.08, 147.50],
  ["M9",  31.08, 175.50], ["M9",  31.08, 181.50], ["M9",  31.08, 187.50],
  ["M9",  31.08, 215.50], ["M9",  31.08, 221.50], ["M9",  31.08, 227.50],
  ["M9",  71.08,  15.50], ["M9",  71.08,  21.50], ["M9",  71.08,  27.50],
  ["M9",  71.08,  55.50], ["M9",  71.08,  61.50], ["M9",  71.08,  67.50],
  ["M9",  71.08,  95.50], ["M9",  71.08, 101.50], ["M9",  71.08, 107.50],
  ["M9",  71.08, 135.50], ["M9",  71.08, 141.50], ["M9",  71.08, 147.50],
  ["M9",  71.08, 175.50], ["M9",  71.08, 181.50], ["M9",  71.08, 187.50],
  ["M9",  71.08, 215.50], ["M9",  71.08, 221.50], ["M9",  71.08, 227.50],
  ["M9", 111.08,  15.50], ["M9", 111.08,  21.50], ["M9", 111.08,  27.50],
  ["M9", 111.08,  55.50], ["M9", 111.08,  61.50], ["M9", 111.08,  67.50],
  ["M9", 111.08,  95.50], ["M9", 111.08, 101.50], ["M9", 111.08, 107.50],
  ["M9", 111.08, 135.50], ["M9", 111.08, 141.50], ["M9", 111.08, 147.50],
  ["M9", 111.08, 175.50], ["M9", 111.08, 181.50], ["M9", 111.08, 187.50],
  ["M9", 111.08, 215.50], ["M9", 111.08, 221.50], ["M9", 111.08, 227.50],
  ["M9", 151.08,  15.50], ["M9", 151.08,  21.50], ["M9", 151.08,  27.50],
  ["M9", 151.08,  55.50], ["M9", 151.08,  61.50], ["M9", 151.08,  67.50],
  ["M9", 151.08,  95.50], ["M9", 151.08, 101.50], ["M9", 151.08, 107.50],
  ["M9", 151.08, 135.50], ["M9", 151.08, 141.50], ["M9", 151.08, 147.50],
  ["M9", 151.08, 175.50], ["M9", 151.08, 181.50], ["M9", 151.08, 187.50],
  ["M9", 151.08, 215.50], ["M9", 151.08, 221.50], ["M9", 151.08, 227.50],
  ["M9", 191.08,  15.50], ["M9", 191.08,  21.50], ["M9", 191.08,  27.50],
  ["M9", 191.08,  55.50], ["M9", 191.08,  61.50], ["M9", 191.08,  67.50],
  ["M9", 191.08,  95.50], ["M9", 191.08, 101.50], ["M9", 191.08, 107.50],
  ["M9", 191.08, 135.50], ["M9", 191.08, 141.50], ["M9", 191.08, 147.50],
  ["M9", 191.08, 175.50], ["M9", 191.08, 181.50], ["M9", 191.08, 187.50],
  ["M9", 191.08, 215.50], ["M9", 191.08, 221.50], ["M9", 191.08, 227.50],
  ["M9", 231.08,  15.50], ["M9", 231.08,  21.50], ["M9", 231.08,  27.50],
  ["M9", 231.08,  55.50], ["M9", 231.08,  61.50], ["M9", 231.08,  67.50],
  ["M9", 231.08,  95.50], ["M9", 231.08, 101.50], ["M9", 231.08, 107.50],
  ["M9", 231.08, 135.50], ["M9", 231.08, 141.50], ["M9", 231.08, 147.50],
  ["M9", 231.08, 175.50], ["M9", 231.08, 181.50], ["M9", 231.08, 187.50],
  ["M9", 231.08, 215.50], ["M9", 231.08, 221.50], ["M9", 231.08, 227.50],
  ["M9", 271.08,  15.50], ["M9", 271.08,  21.50], ["M9", 271.08,  27.50],
  ["M9", 271.08,  55.50], ["M9", 271.08,  61.50], ["M9", 271.08,  67.50],
  ["M9", 271.08,  95.50], ["M9", 271.08, 101.50], ["M9", 271.08, 107.50],
  ["M9", 271.08, 135.50], ["M9", 271.08, 141.50], ["M9", 271.08, 147.50],
  ["M9", 271.08, 175.50], ["M9", 271.08, 181.50], ["M9", 271.08, 187.50],
  ["M9", 271.08, 215.50], ["M9", 271.08, 221.50], ["M9", 271.08, 227.50],
  ["M9", 311.08,  15.50], ["M9", 311.08,  21.50], ["M9", 311.08,  27.50],
  ["M9", 311.08,  55.50], ["M9", 311.08,  61.50], ["M9", 311.08,  67.50],
  ["M9", 311.08,  95.50], ["M9", 311.08, 101.50], ["M9", 311.08, 107.50],
  ["M9", 311.08, 135.50], ["M9", 311.08, 141.50], ["M9", 311.08, 147.50],
  ["M9", 311.08, 175.50], ["M9", 311.08, 181.50], ["M9", 311.08, 187.50],
  ["M9", 311.08, 215.50], ["M9", 311.08, 221.50], ["M9", 311.08, 227.50],
  ["M9", 351.08,  15.50], ["M9", 351.08,  21.50], ["M9", 351.08,  27.50],
  ["M9", 351.08,  55.50], ["M9", 351.08,  61.50], ["M9", 351.08,  67.50],
  ["M9", 351.08,  95.50], ["M9", 351.08, 101.50], ["M9", 351.08, 107.50],
  ["M9", 351.08, 135.50], ["M9", 351.08, 141.50], ["M9", 351.08, 147.50],
  ["M9", 351.08, 175.50], ["M9", 351.08, 181.50], ["M9", 351.08, 187.50],
  ["M9", 351.08, 215.50], ["M9", 351.08, 221.50], ["M9", 351.08, 227.50],
  ["M9", 391.08,  15.50], ["M9", 391.08,  21.50], ["M9", 391.08,  27.50],
  ["M9", 391.08,  55.50], ["M9", 391.08,  61.50], ["M9", 391.08,  67.50],
  ["M9", 391.08,  95.50], ["M9", 391.08, 101.50], ["M9", 391.08, 107.50],
  ["M9", 391.08, 135.50], ["M9", 391.08, 141.50], ["M9", 391.08, 147.50],
  ["M9", 391.08, 175.50], ["M9", 391.08, 181.50], ["M9", 391.08, 187.50],
  ["M9", 391.08, 215.50], ["M9", 391.08, 221.50], ["M9", 391.08, 227.50],
  ["M9", 431.08,  15.50], ["M9", 431.08,  21.50], ["M9", 431.08,  27.50],
  ["M9", 431.08,  55.50], ["M9", 431.08,  61.50], ["M9", 431.08,  67.50],
  ["M9", 431.08,  95.50], ["M9", 431.08, 101.50], ["M9", 431.08, 107.50],
  ["M9", 431.08, 135.50], ["M9", 431.08, 141.50], ["M9", 431.08, 147.50],
  ["M9", 431.08, 175.50], ["M9", 431.08, 181.50], ["M9", 431.08, 187.50],
  ["M9", 431.08, 215.50], ["M9", 431.08, 221.50], ["M9", 431.08, 227.50],
  ["M9", 471.08,  15.50], ["M9", 471.08,  21.50], ["M9", 471.08,  27.50],
  ["M9", 471.08,  55.50], ["M9", 471.08,  61.50], ["M9", 471.08,  67.50],
  ["M9", 471.08,  95.50], ["M9", 471.08, 101.50], ["M9", 471.08, 107.50],
  ["M9", 471.08, 135.50], ["M9", 471.08, 141.50], ["M9", 471.08, 147.50],
  ["M9", 471.08, 175.50], ["M9", 471.08, 181.50], ["M9", 471.08, 187.50],
  ["M9", 471.08, 215.50], ["M9", 471.08, 221.50], ["M9", 471.08, 227.50],
]
sources.VSS = [
  ["M9",  11.08,  35.50], ["M9",  11.08,  41.50], ["M9",  11.08,  47.50],
  ["M9",  11.08,  75.50], ["M9",  11.08,  81.50], ["M9",  11.08,  87.50],
  ["M9",  11.08, 115.50], ["M9",  11.08, 121.50], ["M9",  11.08, 127.50],
  ["M9",  11.08, 155.50], ["M9",  11.08, 161.50], ["M9",  11.08, 167.50],
  ["M9",  11.08, 195.50], ["M9",  11.08, 201.50], ["M9",  11.08, 207.50],
  ["M9",  51.08,  35.50], ["M9",  51.08,  41.50], ["M9",  51.08,  47.50],
  ["M9",  51.08,  75.50], ["M9",  51.08,  81.50], ["M9",  51.08,  87.50],
  ["M9",  51.08, 115.50], ["M9",  51.08, 121.50], ["M9",  51.08, 127.50],
  ["M9",  51.08, 155.50], ["M9",  51.08, 161.50], ["M9",  51.08, 167.50],
  ["M9",  51.08, 195.50], ["M9",  51.08, 201.50], ["M9",  51.08, 207.50],
  ["M9",  91.08,  35.50], ["M9",  91.08,  41.50], ["M9",  91.08,  47.50],
  ["M9",  91.08,  75.50], ["M9",  91.08,  81.50], ["M9",  91.08,  87.50],
  ["M9",  91.08, 115.50], ["M9",  91.08, 121.50], ["M9",  91.08, 127.50],
  ["M9",  91.08, 155.50], ["M9",  91.08, 161.50], ["M9",  91.08, 167.50],
  ["M9",  91.08, 195.50], ["M9",  91.08, 201.50], ["M9",  91.08, 207.50],
  ["M9", 131.08,  35.50], ["M9", 131.08,  41.50], ["M9", 131.08,  47.50],
  ["M9", 131.08,  75.50], ["M9", 131.08,  81.50], ["M9", 131.08,  87.50],
  ["M9", 131.08, 115.50], ["M9", 131.08, 121.50], ["M9", 131.08, 127.50],
  ["M9", 131.08, 155.50], ["M9", 131.08, 161.50], ["M9", 131.08, 167.50],
  ["M9", 131.08, 195.50], ["M9", 131.08, 201.50], ["M9", 131.08, 207.50],
  ["M9", 171.08,  35.50], ["M9", 171.08,  41.50], ["M9", 171.08,  47.50],
  ["M9", 171.08,  75.50], ["M9", 171.08,  81.50], ["M9", 171.08,  87.50],
  ["M9", 171.08, 115.50], ["M9", 171.08, 121.50], ["M9", 171.08, 127.50],
  ["M9", 171.08, 155.50], ["M9", 171.08, 161.50], ["M9", 171.08, 167.50],
  ["M9", 171.08, 195.50], ["M9", 171.08, 201.50], ["M9", 171.08, 207.50],
  ["M9", 211.08,  35.50], ["M9", 211.08,  41.50], ["M9", 211.08,  47.50],
  ["M9", 211.08,  75.50], ["M9", 211.08,  81.50], ["M9", 211.08,  87.50],
  ["M9", 211.08, 115.50], ["M9", 211.08, 121.50], ["M9", 211.08, 127.50],
  ["M9", 211.08, 155.50], ["M9", 211.08, 161.50], ["M9", 211.08, 167.50],
  ["M9", 211.08, 195.50], ["M9", 211.08, 201.50], ["M9", 211.08, 207.50],
  ["M9", 251.08,  35.50], ["M9", 251.08,  41.50], ["M9", 251.08,  47.50],
  ["M9", 251.08,  75.50], ["M9", 251.08,  81.50], ["M9", 251.08,  87.50],
  ["M9", 251.08, 115.50], ["M9", 251.08, 121.50], ["M9", 251.08, 127.50],
  ["M9", 251.08, 155.50], ["M9", 251.08, 161.50], ["M9", 251.08, 167.50],
  ["M9", 251.08, 195.50], ["M9", 251.08, 201.50], ["M9", 251.08, 207.50],
  ["M9", 291.08,  35.50], ["M9", 291.08,  41.50], ["M9", 291.08,  47.50],
  ["M9", 291.08,  75.50], ["M9", 291.08,  81.50], ["M9", 291.08,  87.50],
  ["M9", 291.08, 115.50], ["M9", 291.08, 121.50], ["M9", 291.08, 127.50],
  ["M9", 291.08, 155.50], ["M9", 291.08, 161.50], ["M9", 291.08, 167.50],
  ["M9", 291.08, 195.50], ["M9", 291.08, 201.50], ["M9", 291.08, 207.50],
  ["M9", 331.08,  35.50], ["M9", 331.08,  41.50], ["M9", 331.08,  47.50],
  ["M9", 331.08,  75.50], ["M9", 331.08,  81.50], ["M9", 331.08,  87.50],
  ["M9", 331.08, 115.50], ["M9", 331.08, 121.50], ["M9", 331.08, 127.50],
  ["M9", 331.08, 155.50], ["M9", 331.08, 161.50], ["M9", 331.08, 167.50],
  ["M9", 331.08, 195.50], ["M9", 331.08, 201.50], ["M9", 331.08, 207.50],
  ["M9", 371.08,  35.50], ["M9", 371.08,  41.50], ["M9", 371.08,  47.50],
  ["M9", 371.08,  75.50], ["M9", 371.08,  81.50], ["M9", 371.08,  87.50],
  ["M9", 371.08, 115.50], ["M9", 371.08, 121.50], ["M9", 371.08, 127.50],
  ["M9", 371.08, 155.50], ["M9", 371.08, 161.50], ["M9", 371.08, 167.50],
  ["M9", 371.08, 195.50], ["M9", 371.08, 201.50], ["M9", 371.08, 207.50],
  ["M9", 411.08,  35.50], ["M9", 411.08,  41.50], ["M9", 411.08,  47.50],
  ["M9", 411.08,  75.50], ["M9", 411.08,  81.50], ["M9", 411.08,  87.50],
  ["M9", 411.08, 115.50], ["M9", 411.08, 121.50], ["M9", 411.08, 127.50],
  ["M9", 411.08, 155.50], ["M9", 411.08, 161.50], ["M9", 411.08, 167.50],
  ["M9", 411.08, 195.50], ["M9", 411.08, 201.50], ["M9", 411.08, 207.50],
  ["M9", 451.08,  35.50], ["M9", 451.08,  41.50], ["M9", 451.08,  47.50],
  ["M9", 451.08,  75.50], ["M9", 451.08,  81.50], ["M9", 451.08,  87.50],
  ["M9", 451.08, 115.50], ["M9", 451.08, 121.50], ["M9", 451.08, 127.50],
  ["M9", 451.08, 155.50], ["M9", 451.08, 161.50], ["M9", 451.08, 167.50],
  ["M9", 451.08, 195.50], ["M9", 451.08, 201.50], ["M9", 451.08, 207.50],
]

# ------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/dcw_top_f1100.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcw_top_f1100.shift.sdc"]

# ------------------------------------------------------------ hardened partitions
# The grade's own bank and walker, each in its level's folder
[[macro]]
name = "dcw_bank"
lef  = "build/dcw_bank_f1100/views/dcw_bank.lef"
gds  = "build/dcw_bank_f1100/final/dcw_bank_f1100.gds"
lib  = { slow = "build/dcw_bank_f1100/views/dcw_bank_SS.lib", typical = "build/dcw_bank_f1100/views/dcw_bank_TT.lib", fast = "build/dcw_bank_f1100/views/dcw_bank_FF.lib" }

[[macro]]
name = "dcw_walker"
lef  = "build/dcw_walker_f1100/views/dcw_walker.lef"
gds  = "build/dcw_walker_f1100/final/dcw_walker_f1100.gds"
lib  = { slow = "build/dcw_walker_f1100/views/dcw_walker_SS.lib", typical = "build/dcw_walker_f1100/views/dcw_walker_TT.lib", fast = "build/dcw_walker_f1100/views/dcw_walker_FF.lib" }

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
scheme = "qualified"
from   = ["u_reg_bus.bus_we", "u_reg_bus.bus_addr", "u_reg_bus.bus_wdata"]
reason = "held by the bus side from the request until the acknowledge falls; the core side takes them in the cycle the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_core.read_data"]
reason = "held by the core side while the acknowledge is high; the bus side takes it when the synchronized acknowledge completes the access"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bus.request", "u_reg_core.acknowledge"]
reason = "four-phase request and acknowledge between clk_reg and clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_reset_sync.sync_stage2"]
reason = "the bus side's synchronized reset, passed to clk for the core side of the register handshake"

# ------------------------------------------------------------ scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the layout flow after global placement"

# ------------------------------------------------------------ spare cells
# The spare groups for metal-only changes have their inputs tied low and
# their outputs unloaded, apart from each spare flop's QN, which only the
# next scan link reads. The structure check reports none of them as a
# constant output, and it refuses an [[allow]] entry that matches nothing,
# so they need no entry here.
