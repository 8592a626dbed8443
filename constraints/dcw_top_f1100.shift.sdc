# ============================================================================
# dcw_top_f1100.shift.sdc : top level, 1.1 GHz speed grade, scan shift mode
# ============================================================================
# Times in ps, capacitance in fF.
# The 1.1 GHz speed grade. The interface delays keep the requirements' ps,
# since the logic and wires outside the block do not shrink with its clock.
# Scan has 45% of the period, and the crossings and resets are bounded to
# one period of the one period setting.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- period
set period 909

# ---------------------------------------------------------------- clocks
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_reg}]

# ---------------------------------------------------------------- mode
# Shift is on: scan flops take SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- ports
set reg_in   [get_ports {rst_reg_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[12]}]
set reg_out  [get_ports {reg_ack reg_rdata[*] scan_out[12]}]
set core_in  [delete_from_list [all_inputs -no_clocks] $reg_in]
set core_out [delete_from_list [all_outputs] $reg_out]

# core clock ports at 45% of the shift period
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 4500 $core_in
set_input_delay  {*}$outside -min 0    $core_in
set_output_delay {*}$outside -max 4500 $core_out
set_output_delay {*}$outside -min 0    $core_out

# register clock ports at 45% of the shift period
set outside [at_mean_arrival clk_reg]
set_input_delay  {*}$outside -max 4500 $reg_in
set_input_delay  {*}$outside -min 0    $reg_in
set_output_delay {*}$outside -max 4500 $reg_out
set_output_delay {*}$outside -min 0    $reg_out

# ---------------------------------------------------------------- resets
# The tester holds both resets off while the chains shift. Their only loads
# are the reset synchronizers, which are not on a chain.
set_case_analysis 1 [get_ports {rst_n rst_reg_n}]

# ---------------------------------------------------------------- crossings
# Chains never cross between clk and clk_reg, and the register port moves its
# request and acknowledge through synchronizers with the data held steady, so
# each crossing is bounded to one core functional period without a hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
