# ============================================================================
# dcw_bank_f1100.func.sdc : bank partition, 1.1 GHz speed grade, functional mode
# ============================================================================
# Times in ps, capacitance in fF.
# The 1.1 GHz speed grade. Every time below follows from the one period
# setting: the budgets between the partition and the top's own logic and
# wires are the 1.0 GHz fractions of the period, the interface delays that
# the top passes through from the sequencer and the MMU keep the
# requirements' ps, since the logic and wires outside the block do not
# shrink with its clock, and scan has 45% of the period.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- period
set period 909

# ---------------------------------------------------------------- clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ---------------------------------------------------------------- mode
# Shift is off: scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# reset from the top's synchronizer
set_input_delay {*}$outside -max [expr {0.6 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# wake into the root clock gate
set_input_delay {*}$outside -max [expr {0.65 * $period}] [get_ports wake]
set_input_delay {*}$outside -min 0   [get_ports wake]

# lookups from the request crossbar
set lookup_in [get_ports {lookup_valid lookup_addr[*] lookup_lane[*] lookup_id[*] lookup_owner[*] lookup_gen[*]}]
set_input_delay  {*}$outside -max [expr {0.75 * $period}] $lookup_in
set_input_delay  {*}$outside -min 0   $lookup_in
set_output_delay {*}$outside -max [expr {0.75 * $period}] [get_ports {lookup_ready lookup_busy}]
set_output_delay {*}$outside -min 0   [get_ports {lookup_ready lookup_busy}]

# fills from the L2 distribution
set fill_in [get_ports {fill_valid fill_entry[*] fill_data[*]}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $fill_in
set_input_delay {*}$outside -min 0   $fill_in

# misses to the L2 arbiter
set miss_out [get_ports {miss_valid miss_addr[*] miss_entry[*]}]
set_output_delay {*}$outside -max [expr {0.75 * $period}] $miss_out
set_output_delay {*}$outside -min 0   $miss_out
set_input_delay  {*}$outside -max [expr {0.65 * $period}] [get_ports miss_grant]
set_input_delay  {*}$outside -min 0   [get_ports miss_grant]

# returns to the return crossbar
set ret_out [get_ports {ret_valid ret_answer ret_lane[*] ret_id[*] ret_data[*] ret_late}]
set_output_delay {*}$outside -max [expr {0.75 * $period}] $ret_out
set_output_delay {*}$outside -min 0   $ret_out
set_input_delay  {*}$outside -max [expr {0.65 * $period}] [get_ports ret_grant]
set_input_delay  {*}$outside -min 0   [get_ports ret_grant]

# flash clear
set_input_delay {*}$outside -max [expr {0.6 * $period}] [get_ports flush]
set_input_delay {*}$outside -min 0   [get_ports flush]

# scan
set_input_delay  {*}$outside -max [expr {0.45 * $period}] [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
