# ============================================================================
# dcw_bank.shift.sdc : bank partition, scan shift mode
# ============================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The SRAMs have a typical view only, so their arcs carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_32x46 */fakeram_256x128}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_32x46 */fakeram_256x128}]

# ---------------------------------------------------------------- clk ports
set outside [at_mean_arrival clk]

# every port at 45% of the shift period
set_input_delay  {*}$outside -max 4500 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4500 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
