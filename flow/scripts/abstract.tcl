# ============================================================================
# abstract.tcl : LEF and one corner's Liberty of a placed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The views are written from the functional constraints without their
# driving cells, since the model would else count the port driver into every
# arc. scan_en stays free, so that the shift checks stay in the model.
set design $::env(DESIGN_NAME)
set source [open [file normalize $::env(DESIGN_DIR)/../../constraints/$design.func.sdc]]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set views_sdc $::env(OBJECTS_DIR)/views.sdc
set copy [open $views_sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $views_sdc
unset_case_analysis [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name ${design}_$corner $::env(RESULTS_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
