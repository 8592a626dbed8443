# dcw_walker: the descriptor-set walker partition
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_128x64 = 3.0 }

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
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline of the walker at its starting utilization of 54%, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 4440
max = 4540
