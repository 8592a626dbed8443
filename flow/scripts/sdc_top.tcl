# ============================================================================
# sdc_top.tcl : layout constraints of the top, functional mode
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/flow.sdc

# ---------------------------------------------------------------- resets
# The placement gate wants a clocked delay on every input. Both resets reach
# only their synchronizers, and the bound that the constraints give them
# with set_max_delay still wins over this delay for setup. The constraints cut
# their hold check, and shift mode holds both at 1, so no mode checks it.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk_reg] 0 [get_ports rst_reg_n]

# ---------------------------------------------------------------- scan enable
# The flow gives scan_en ten core cycles by a multicycle path, but on its
# paths into clk_reg the crossing bound of the constraints wins over that.
# Those paths get the same ten cycles, since scan_en is static around every
# shift and capture.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks clk_reg]
