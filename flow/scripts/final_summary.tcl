# ============================================================================
# final_summary.tcl : timing of the routed layout on its extraction
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/stage_report.tcl

# The port delays are read against the routed tree, and the extraction is
# read for each corner, since one read serves only the first.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Router markers that the last detailed route left.
set markers 0
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

set extra [list "router markers" $markers]

# The bank's S8 loop, from the registered tag reads to the fill buffer,
# keeps 30 ps of setup slack at SS for the ECO's arbitration.
if {[[ord::get_db_block] getName] eq "dcw_bank"} {
  set path [find_timing_paths -path_delay max -scenes slow \
    -from [registers_behind_master fakeram_32x46] -group_path_count 1]
  lappend extra "S8 loop setup slack slow" [format "%.1f ps" [get_property $path slack]]
}

write_stage_report 6_final "Timing of the routed layout" $extra
