# ============================================================================
# dcw_bank.func.sdc : bank partition, functional mode
# ============================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk
create_clock -name clk -period 1000 [get_ports clk]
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
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# wake into the root clock gate
set_input_delay {*}$outside -max 650 [get_ports wake]
set_input_delay {*}$outside -min 0   [get_ports wake]

# lookups from the request crossbar
set lookup_in [get_ports {lookup_valid lookup_addr[*] lookup_lane[*] lookup_id[*] lookup_owner[*] lookup_gen[*]}]
set_input_delay  {*}$outside -max 750 $lookup_in
set_input_delay  {*}$outside -min 0   $lookup_in
set_output_delay {*}$outside -max 750 [get_ports {lookup_ready lookup_busy}]
set_output_delay {*}$outside -min 0   [get_ports {lookup_ready lookup_busy}]

# fills from the L2 distribution
set fill_in [get_ports {fill_valid fill_entry[*] fill_data[*]}]
set_input_delay {*}$outside -max 650 $fill_in
set_input_delay {*}$outside -min 0   $fill_in

# misses to the L2 arbiter
set miss_out [get_ports {miss_valid miss_addr[*] miss_entry[*]}]
set_output_delay {*}$outside -max 750 $miss_out
set_output_delay {*}$outside -min 0   $miss_out
set_input_delay  {*}$outside -max 650 [get_ports miss_grant]
set_input_delay  {*}$outside -min 0   [get_ports miss_grant]

# returns to the return crossbar
set ret_out [get_ports {ret_valid ret_answer ret_lane[*] ret_id[*] ret_data[*] ret_late}]
set_output_delay {*}$outside -max 750 $ret_out
set_output_delay {*}$outside -min 0   $ret_out
set_input_delay  {*}$outside -max 650 [get_ports ret_grant]
set_input_delay  {*}$outside -min 0   [get_ports ret_grant]

# flash clear
set_input_delay {*}$outside -max 600 [get_ports flush]
set_input_delay {*}$outside -min 0   [get_ports flush]

# scan
set_input_delay  {*}$outside -max 450 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
