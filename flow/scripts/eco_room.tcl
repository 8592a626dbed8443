# ============================================================================
# eco_room.tcl : free sites around the bank's port arbiter
# ============================================================================

# The ECO replaces the port arbiter's cone with about 40 gates and 3 flops.
# Padding its cells keeps some 320 sites free beside them, so that the new
# cells can be placed there without moving the rest.
set arbiter {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {(^|[./])u_port_arb[./]} [$inst getName]]} {
    lappend arbiter [$inst getName]
  }
}
if {![llength $arbiter]} {
  error "eco_room: no cell of u_port_arb found"
}
set sites [expr {max(4, int(ceil(320.0 / (2 * [llength $arbiter]))))}]
set_placement_padding -instances [get_cells $arbiter] -left $sites -right $sites
utl::info FLW 903 "ECO room: [llength $arbiter] port arbiter cells padded by $sites sites on each side."
