# ============================================================================
# dcw_walker_f1100.toml : sign-off configuration of the walker at 1.1 GHz
# ============================================================================
include = "signoff/dcw_walker_f1100.limits.toml"
design  = "designs/dcw_walker_f1100.json"

[files]
synth = "build/dcw_walker_f1100/synth/dcw_walker.v"
def   = "build/dcw_walker_f1100/final/dcw_walker_f1100.def"
gds   = "build/dcw_walker_f1100/final/dcw_walker_f1100.gds"

# ------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/dcw_walker_f1100.func.sdc"]

# Scan shifts at 100 MHz in both grades, so shift mode takes the 1.0 GHz
# walker's constraints.
[[mode]]
name = "shift"
sdc  = ["constraints/dcw_walker.shift.sdc"]

# ------------------------------------------------------------ macros
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

# The bank's SRAMs stand only in the testbench, which runs the whole block.
[[macro]]
name  = "fakeram_32x46"
model = ["tb/sram/fakeram_32x46.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

# ------------------------------------------------------------ port budgets
# Functional budgets of the partition's ports, derived from the top's with
# the top's wire and logic on its side. The first entry that names a port
# binds it, so each exception stands ahead of the group that it leaves. The
# grade keeps the 1.0 GHz fractions of the period, here of 0.909 ns, apart
# from the sequencer and MMU ports. These pass through the top, whose outside
# logic and wires keep their delays at either clock.
[[timing.port]]
name = ["seq_req_ready"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["seq_req_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["mmu_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["lane_grant*"]
modes = ["func"]
input_ns = [0.0, 0.49995]

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
output_ns = [0.0, 0.68175]

[[timing.port]]
name = ["cfg_*", "wake"]
modes = ["func"]
input_ns = [0.0, 0.59085]
output_ns = [0.0, 0.68175]

[[timing.port]]
name = ["flush_req"]
modes = ["func"]
output_ns = [0.0, 0.68175]

[[timing.port]]
name = ["bank_busy", "ans_late", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5454]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.40905]
output_ns = [0.0, 0.40905]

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
