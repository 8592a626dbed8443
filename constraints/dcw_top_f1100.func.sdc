# ============================================================================
# dcw_top_f1100.func.sdc : top level, 1.1 GHz speed grade, functional mode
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
create_clock -name clk     -period $period [get_ports clk]
create_clock -name clk_reg -period 20000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_reg}]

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

# ---------------------------------------------------------------- clk ports
set outside [at_mean_arrival clk]

# sequencer request and descriptor return
set seq_in [get_ports {seq_req_valid seq_req_id[*] seq_req_bind seq_req_set[*] seq_req_binding[*] seq_req_mask[*] seq_req_index[*]}]
set ret_out [get_ports {seq_req_ready desc_ret_valid[*] desc_ret_id[*] desc_ret_status[*] desc_ret_data[*]}]
set_input_delay  {*}$outside -max 400 $seq_in
set_input_delay  {*}$outside -min 0   $seq_in
set_output_delay {*}$outside -max 450 $ret_out
set_output_delay {*}$outside -min 0   $ret_out

# GPU MMU
set mmu_in  [get_ports {mmu_req_ready mmu_rsp_valid mmu_rsp_id[*] mmu_rsp_paddr[*] mmu_rsp_fault}]
set mmu_out [get_ports {mmu_req_valid mmu_req_id[*] mmu_req_vaddr[*] mmu_rsp_ready}]
set_input_delay  {*}$outside -max 500 $mmu_in
set_input_delay  {*}$outside -min 0   $mmu_in
set_output_delay {*}$outside -max 500 $mmu_out
set_output_delay {*}$outside -min 0   $mmu_out

# L2 request and fill
set l2_in  [get_ports {l2_req_credit l2_fill_valid l2_fill_id[*] l2_fill_data[*]}]
set l2_out [get_ports {l2_req_valid l2_req_id[*] l2_req_addr[*]}]
set_input_delay  {*}$outside -max 550 $l2_in
set_input_delay  {*}$outside -min 0   $l2_in
set_output_delay {*}$outside -max 500 $l2_out
set_output_delay {*}$outside -min 0   $l2_out

# scan chains of the partitions and of the core logic, 45% of the period
set scan_in  [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[12]}]]
set scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[12]}]]
set_input_delay  {*}$outside -max [expr {0.45 * $period}] [concat $scan_in [get_ports scan_en]]
set_input_delay  {*}$outside -min 0   [concat $scan_in [get_ports scan_en]]
set_output_delay {*}$outside -max [expr {0.45 * $period}] $scan_out
set_output_delay {*}$outside -min 0   $scan_out

# ---------------------------------------------------------------- clk_reg ports
set outside [at_mean_arrival clk_reg]

# register port, 45% of the period
set reg_in  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$outside -max 9000 $reg_in
set_input_delay  {*}$outside -min 0    $reg_in
set_output_delay {*}$outside -max 9000 $reg_out
set_output_delay {*}$outside -min 0    $reg_out

# scan chain of the register logic
set_input_delay  {*}$outside -max 9000 [get_ports {scan_in[12]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[12]}]
set_output_delay {*}$outside -max 9000 [get_ports {scan_out[12]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[12]}]

# ---------------------------------------------------------------- resets
# Both resets assert without a clock and reach only their reset synchronizers,
# so their paths are bounded in delay and carry no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# ---------------------------------------------------------------- crossings
# clk and clk_reg are asynchronous. The register port moves its request and
# acknowledge through synchronizers and holds the data beside them steady, so
# each crossing is bounded to one core period and carries no hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
