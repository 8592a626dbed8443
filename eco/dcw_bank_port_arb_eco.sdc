# ============================================================================
# dcw_bank_port_arb_eco.sdc : arrivals at the ECO logic in the base bank
# ============================================================================
# Times in ps. The arrivals are those of the routed base bank at SS.

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]

# ---------------------------------------------------------------- inputs
set_input_delay 250 -clock clk [get_ports {reset port_busy entry_state_n[*]}]
set_input_delay 590 -clock clk [get_ports fill_request]
set_input_delay 720 -clock clk [get_ports {freed_refused[*]}]
set_input_delay 780 -clock clk [get_ports allocate]

# ---------------------------------------------------------------- outputs
# The fill buffer and the write steps need fill_wins 790 ps into the cycle.
set_output_delay 210 -clock clk [get_ports fill_wins]
