# dcw_top_f1100: the block's top level at the 1.1 GHz speed grade, on the 1.0 GHz outline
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
max_delay_ns = 0.909

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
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

# The interfaces keep the requirements' delays in ps, since the wires and
# logic outside the block do not shrink with its clock.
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

# outline of the 1.0 GHz top, the GPU's floorplan of the shader array
[[goal]]
figure = "die_area_um2"
min = 116900
max = 119300
