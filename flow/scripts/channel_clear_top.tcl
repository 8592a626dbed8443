# ============================================================================
# channel_clear_top.tcl : logic out of the channels before detailed placement
# ============================================================================
# The channels between the banks are soft blockages, which keep logic out of
# them in global placement but not in legalisation. Global placement can
# leave a register overlapping a bank near its edge, and legalisation then
# moves it to the nearest free sites, which are in the channel (at the
# grade, three fill data registers beside bank 3). The channels are to hold
# only repeaters and the supply drops (specification, top floorplan), so each
# cell other than a repeater that overlaps a channel is moved below the strip
# under the bank row, at the same x, and detailed placement legalises it
# there.

set block [ord::get_db_block]
set strip [ord::microns_to_dbu 4.32]

# The channels are found as the floorplan draws them: from each bank's east
# edge to the next bank's west edge, from the bank row's foot to the core's
# top.
set core_top [[$block getCoreArea] yMax]
set channels {}
for {set index 0} {$index < 3} {incr index} {
  set left [$block findInst u_bank$index]
  set right [$block findInst u_bank[expr {$index + 1}]]
  if {$left eq "NULL" || $right eq "NULL"} {
    error "channel_clear_top: no bank u_bank$index or u_bank[expr {$index + 1}]"
  }
  lappend channels [list [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] $core_top]
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  if {[regexp {^(BUF|HB|INV|CKINV|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set y [expr {$y0 - $strip - [$master getHeight]}]
      utl::info FLW 941 [format "%s moved out of the channel at x %.3f um, from y %.3f to %.3f um." \
                           [$inst getName] [ord::dbu_to_microns [$box xMin]] \
                           [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns $y]]
      $inst setLocation [$box xMin] $y
      incr moved
      break
    }
  }
}
utl::info FLW 942 "Cells other than repeaters moved out of the channels: $moved."
