# ============================================================================
# flat_hold_late.sdc : bank constraints with hold uncertainty over the slack
# ============================================================================
source constraints/dcw_bank.func.sdc

set_clock_uncertainty -hold 200 [get_clocks clk]
