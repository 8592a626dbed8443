# dcw_top: the block's top level, with one walker and four banks
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# sequencer request in, descriptor return out
[[timing.port]]
name = ["seq_req_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
[[timing.port]]
name = ["desc_ret_*"]
modes = ["func"]
output_ns = [0.0, 0.45]
# GPU MMU
[[timing.port]]
name = ["mmu_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
# L2 fill in, L2 request out
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]
# register port, 45% of its period
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
# scan ports in every mode, and every port in shift
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput and hit latency from the workload run
[[goal]]
figure = "bench_hit_descriptors_per_cycle"
min = 4.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# 2:1 outline of the top around the bank row with channels of at most 12 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 116900
max = 119300
