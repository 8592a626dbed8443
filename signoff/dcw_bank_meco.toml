# ============================================================================
# dcw_bank_meco.toml : sign-off configuration of the metal ECO bank
# ============================================================================
include = "signoff/dcw_bank.limits.toml"
design  = "designs/dcw_bank_meco.json"

[files]
synth = "build/dcw_bank_meco/synth/dcw_bank.v"
def   = "build/dcw_bank_meco/final/dcw_bank.def"
gds   = "build/dcw_bank_meco/final/dcw_bank.gds"

# ------------------------------------------------------------ frozen
# The metal ECO runs on the ECO revision's routed bank as make rebuilds it.
# Every cell, fill included, keeps its master and place, and only wires and
# vias change.
[frozen]
start  = "build/dcw_bank_eco/final/dcw_bank.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# ------------------------------------------------------------ metal ECO targets
# The metal ECO adds, removes, resizes and moves no cell, and keeps the
# sustained hit rate of four descriptors a cycle and the hit latency of 11
# cycles (at most 12), as the workload run measures them.
[[goal]]
figure = "meco_cells_changed"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 0

[[goal]]
figure = "bench_hit_descriptors_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_hit_latency_cycles"
min    = 11
max    = 11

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

# The walker's SRAM stands only in the testbench, which runs the whole block.
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

# ------------------------------------------------------------ port budgets
# Functional budgets of the partition's ports, derived from the top's with
# the top's wire and logic on its side. The first entry that names a port
# binds it, so each exception stands ahead of the group that it leaves.
[[timing.port]]
name = ["lookup_ready", "lookup_busy"]
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["lookup_*"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["ret_grant", "miss_grant"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["ret_*", "miss_*"]
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["fill_*", "wake"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["flush", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Shift mode holds every port to 45% of its period, as the top does.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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
