# ============================================================================
# eco_keep.tcl : the bank's port arbiter kept as synthesized
# ============================================================================

# The ECO replaces the port arbiter's cone and finds it by name, so no
# repair may resize, merge or rebuild its cells. This runs before the first
# repair of the floorplan stage.
set arbiter {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {(^|[./])u_port_arb[./]} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend arbiter [$inst getName]
  }
}
if {![llength $arbiter]} {
  error "eco_keep: no cell of u_port_arb found"
}
utl::info FLW 904 "Port arbiter: [llength $arbiter] cells kept as synthesized."
