# ============================================================================
# macro_via_clear.tcl : macro grid vias kept clear of the SRAMs' signal pins
# ============================================================================
# The SRAMs' signal pins stand on M4 at the pin edge, 24 nm deep, on the
# same rows as the M4 supply rails. Where an M5 strap crosses a rail just
# inside that edge, the grid's M4-M5 via stands less than the deck's 40 nm
# end-to-end spacing (M4.S.2) from a signal pin or from the wire that meets
# it. The router keeps no such distance to a grid via. Each such via is taken
# out of the routed database before the final files are written; its rail
# keeps the via of the next strap over the macro, and the static drop is
# judged again at sign-off. Signal wiring, cells and extraction do not change.
#
# MACRO_VIA_CLEARANCE (nm, default 48) is the distance kept in x, and the
# M4 line spacing (24 nm) in y.

set block [ord::get_db_block]
set tech_m4 [[[ord::get_db] getTech] findLayer M4]
set clear_x [expr {[info exists ::env(MACRO_VIA_CLEARANCE)] ? $::env(MACRO_VIA_CLEARANCE) : 48}]
set clear_y 24

# ---------------------------------------------------------------- signal pins
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}

# ---------------------------------------------------------------- grid vias
proc via_m4_box {sbox layer} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    return {}
  }
  lassign [$sbox getViaXY] x y
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] eq $layer} {
      return [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                   [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
  }
  return {}
}

set doomed {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set m4 [via_m4_box $sbox $tech_m4]
      if {![llength $m4]} {
        continue
      }
      lassign $m4 x0 y0 x1 y1
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1 name
        if {$x0 - $clear_x < $px1 && $px0 < $x1 + $clear_x && $y0 - $clear_y < $py1 && $py0 < $y1 + $clear_y} {
          lappend doomed [list $sbox [$net getName] $x0 $y0 $name]
          break
        }
      }
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
foreach item $doomed {
  lassign $item sbox net x y name
  utl::info FLW 931 [format "Grid via of %s at (%.3f, %.3f) taken out beside a signal pin of %s." \
                       $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $name]
  odb::dbSBox_destroy $sbox
}
utl::info FLW 932 "Macro grid vias taken out beside SRAM signal pins: [llength $doomed]."
