# ============================================================================
# grt_prepare_walker.tcl : walker clock gates to SLVT
# ============================================================================

# The tree was built over RVT gates, since the clock tree stage's repair
# takes only RVT gates to SLVT. Each takes the SLVT cell now, some 10 ps
# faster, and the repair after global routing meets the shift.
set block [ord::get_db_block]
set fast 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG*_ASAP7_75t_R $master]} {
    $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]SL]
    incr fast
  }
}
utl::info FLW 917 "$fast clock gates moved to SLVT."
