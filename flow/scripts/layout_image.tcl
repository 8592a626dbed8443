# ============================================================================
# layout_image.tcl : picture of a layout from its DEF
# ============================================================================

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply grid is drawn only where it is the subject.
set grid [expr {[info exists ::env(LAYOUT_GRID)] && $::env(LAYOUT_GRID)}]
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control [expr {$grid ? "true" : "false"}]]
}
save_image -resolution 0.1 {*}$options $::env(LAYOUT_IMAGE)
