# ============================================================================
# dcw_bank_f1100.toml : sign-off configuration of the bank at 1.1 GHz
# ============================================================================
include = "signoff/dcw_bank_f1100.limits.toml"
design  = "designs/dcw_bank_f1100.json"

[files]
synth = "build/dcw_bank_f1100/synth/dcw_bank.v"
def   = "build/dcw_bank_f1100/final/dcw_bank_f1100.def"
gds   = "build/dcw_bank_f1100/final/dcw_bank_f1100.gds"

# ------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/dcw_bank_f1100.func.sdc"]

# Scan shifts at 100 MHz in both grades, so shift mode takes the 1.0 GHz
# bank's constraints.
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
# binds it, so each exception stands ahead of the group that it leaves. The
# grade keeps the 1.0 GHz fractions of the period, here of 0.909 ns.
[[timing.port]]
name = ["lookup_ready", "lookup_busy"]
modes = ["func"]
output_ns = [0.0, 0.68175]

[[timing.port]]
name = ["lookup_*"]
modes = ["func"]
input_ns = [0.0, 0.68175]

[[timing.port]]
name = ["ret_grant", "miss_grant"]
modes = ["func"]
input_ns = [0.0, 0.59085]

[[timing.port]]
name = ["ret_*", "miss_*"]
modes = ["func"]
output_ns = [0.0, 0.68175]

[[timing.port]]
name = ["fill_*", "wake"]
modes = ["func"]
input_ns = [0.0, 0.59085]

[[timing.port]]
name = ["flush", "rst_n"]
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
