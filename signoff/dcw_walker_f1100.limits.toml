# dcw_walker_f1100: the walker partition at the 1.1 GHz speed grade, on the 1.0 GHz outline
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis, scaled from 1.0 GHz with the access rate
[power]
macro_mw = { fakeram7_128x64 = 3.3 }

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
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline of the 1.0 GHz walker, kept so that the top's floorplan does not change
[[goal]]
figure = "die_area_um2"
min = 4440
max = 4540
