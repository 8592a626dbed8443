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

# The ECO also takes the allocation of S8, which repair would otherwise
# merge into each entry's alloc gate or buffer apart. The net is named and
# kept whole, so that the ECO finds it on the routed bank.
source $::env(DESIGN_DIR)/../scripts/eco_bank_util.tcl
set reset [[find_inst {bank_rst_n$_DFF_P_}] findITerm QN]
set allocate [find_allocation [$reset getNet]]
$allocate rename u_fill_buffer.s8_allocate
$allocate setDoNotTouch 1
utl::info FLW 906 "S8 allocation kept as net [$allocate getName]."
