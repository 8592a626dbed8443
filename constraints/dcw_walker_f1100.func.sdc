# ============================================================================
# dcw_walker_f1100.func.sdc : walker partition, 1.1 GHz speed grade, functional mode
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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# ---------------------------------------------------------------- clk ports
set outside [at_mean_arrival clk]

# reset from the top's synchronizer
set_input_delay {*}$outside -max [expr {0.6 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# sequencer request, passed through the top: the interface's 400 ps and
# 50 ps of top wire, as at 1.0 GHz
set seq_in [get_ports {seq_req_valid seq_req_id[*] seq_req_bind seq_req_set[*] seq_req_binding[*] seq_req_mask[*] seq_req_index[*]}]
set_input_delay  {*}$outside -max 450 $seq_in
set_input_delay  {*}$outside -min 0   $seq_in
set_output_delay {*}$outside -max 500 [get_ports seq_req_ready]
set_output_delay {*}$outside -min 0   [get_ports seq_req_ready]

# GPU MMU, passed through the top: the interface's 500 ps and 100 ps of
# top wire, as at 1.0 GHz
set mmu_in  [get_ports {mmu_req_ready mmu_rsp_valid mmu_rsp_id[*] mmu_rsp_paddr[*] mmu_rsp_fault}]
set mmu_out [get_ports {mmu_req_valid mmu_req_id[*] mmu_req_vaddr[*] mmu_rsp_ready}]
set_input_delay  {*}$outside -max 600 $mmu_in
set_input_delay  {*}$outside -min 0   $mmu_in
set_output_delay {*}$outside -max 600 $mmu_out
set_output_delay {*}$outside -min 0   $mmu_out

# lanes to the request crossbar
set lane_out [get_ports {lane_valid[*] lane_addr[*] lane_status[*] lane_id[*] lane_owner[*] lane_gen[*]}]
set_output_delay {*}$outside -max [expr {0.75 * $period}] $lane_out
set_output_delay {*}$outside -min 0   $lane_out
set_input_delay  {*}$outside -max [expr {0.55 * $period}] [get_ports {lane_grant[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {lane_grant[*]}]

# register block and wake
set cfg_in  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] wake}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*] flush_req}]
set_input_delay  {*}$outside -max [expr {0.65 * $period}] $cfg_in
set_input_delay  {*}$outside -min 0   $cfg_in
set_output_delay {*}$outside -max [expr {0.75 * $period}] $cfg_out
set_output_delay {*}$outside -min 0   $cfg_out

# bank state from top flops
set_input_delay {*}$outside -max [expr {0.6 * $period}] [get_ports {bank_busy ans_late}]
set_input_delay {*}$outside -min 0   [get_ports {bank_busy ans_late}]

# scan
set_input_delay  {*}$outside -max [expr {0.45 * $period}] [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
