# ============================================================================
# abstract.tcl : LEF and one corner's Liberty of a partition
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The placed database gives early views with an ideal clock. The routed one
# gives the views that the top is closed with, whose clock pins carry the
# tree's insertion delay.
set stage $::env(VIEWS_STAGE)
set routed [expr {$stage eq "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# ---------------------------------------------------------------- constraints
# The views are written from the functional constraints without their
# driving cells, since the model would else count the port driver into every
# arc. scan_en stays free, so that the shift checks stay in the model.
set design $::env(DESIGN_NAME)
set source [open [file normalize $::env(DESIGN_DIR)/../../constraints/$::env(DESIGN_NICKNAME).func.sdc]]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set views_sdc $::env(OBJECTS_DIR)/views_$stage.sdc
set copy [open $views_sdc w]
puts $copy [join $lines \n]
close $copy
set ::clock_tree_built $routed
read_sdc $views_sdc
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------- parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

# ---------------------------------------------------------------- views
# Routed views are named after the sign-off corners that they stand for.
set corner $::env(CORNERS)
set suffix [expr {$routed ? [dict get {slow SS typ TT fast FF} $corner] : $corner}]
set out_dir $::env(VIEWS_DIR)
file mkdir $out_dir
write_timing_model -scene $corner -library_name ${design}_$suffix $out_dir/${design}_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
