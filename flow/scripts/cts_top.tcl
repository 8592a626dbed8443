# ============================================================================
# cts_top.tcl : timing repair of the top after its clock tree
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/stage_report.tcl
source $::env(DESIGN_DIR)/../scripts/report_top.tcl

# ---------------------------------------------------------------- constraints
# The port delays count from the mean clock arrival at the port flops,
# which exists only now that the tree is built, so the SDC is read again.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)

# ---------------------------------------------------------------- port buffers
# Every input that switches needs a buffer of its own before the logic. The
# repairs take out a buffer that gains no time, which left rst_reg_n bare
# on its single synchronizer flop, so an input left bare gets a buffer here,
# kept by dont_touch.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [regsub -all {[^A-Za-z0-9_]} [$term getName] _]
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name ${name}_port_buffer -net_name ${name}_buffered]
    set_dont_touch $buffer
    utl::info FLW 940 "Input [$term getName] had no buffer of its own and got [get_full_name $buffer]."
  }
}
detailed_placement

# ---------------------------------------------------------------- repair
# Setup at the slow corner and hold at both, with the level's hold margin,
# since sign-off times each corner alone.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage_report 4_cts "Timing after the clock tree and its repair"
append_top_report 4_cts
