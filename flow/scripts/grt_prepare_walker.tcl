# ============================================================================
# grt_prepare_walker.tcl : walker clock gates to SLVT
# ============================================================================

# The tree was built over RVT gates, since the clock tree stage's repair
# takes only RVT gates to SLVT. Each takes the SLVT cell now, some 10 ps
# faster, and the repair after global routing meets the shift.
set block [ord::get_db_block]
set fast 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
    incr fast
  }
}
utl::info FLW 917 "$fast clock gates moved to ICGx2_ASAP7_75t_SL."
