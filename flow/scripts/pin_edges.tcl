# ============================================================================
# pin_edges.tcl : ordered pin rows along the die edges
# ============================================================================

# Bits of a bus in ascending order, or a scalar port, by name.
proc bus_bits {name {low ""} {high ""}} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach term [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$term getName] -> index]} {
      if {($low eq "" || $index >= $low) && ($high eq "" || $index <= $high)} {
        lappend bits [list $index [$term getName]]
      }
    }
  }
  if {![llength $bits]} {
    error "pin_edges: no port matches $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Place pins evenly between two points of one edge, on the tracks of layer,
# in the order given (west to east, or south to north).
proc place_edge_pins {edge layer pins from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer_db [[ord::get_db_tech] findLayer $layer]
  set width [ord::dbu_to_microns [$layer_db getWidth]]
  set length 0.2
  set vertical [expr {$edge in {south north}}]
  set grid [$block findTrackGrid $layer_db]
  if {$vertical} {
    set track_start [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
    set track_pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
  } else {
    set track_start [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]]
    set track_pitch [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
  }
  set count [llength $pins]
  if {!$count} {
    return
  }
  set step [expr {double($to - $from) / $count}]
  if {$step < 2 * $track_pitch} {
    error "pin_edges: $count pins do not fit between $from and $to um on $layer"
  }
  set x_low  [ord::dbu_to_microns [$die xMin]]
  set y_low  [ord::dbu_to_microns [$die yMin]]
  set x_high [ord::dbu_to_microns [$die xMax]]
  set y_high [ord::dbu_to_microns [$die yMax]]
  set position [expr {$from + $step / 2}]
  foreach pin $pins {
    set track [expr {$track_start + round(($position - $track_start) / $track_pitch) * $track_pitch}]
    switch $edge {
      south { set location [list $track $y_low];  set size [list $width $length] }
      north { set location [list $track $y_high]; set size [list $width $length] }
      west  { set location [list $x_low $track];  set size [list $length $width] }
      east  { set location [list $x_high $track]; set size [list $length $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Every signal port must have a place once the level's pin script is done.
proc check_pins_placed {} {
  set missing {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$term getName]
    }
  }
  if {[llength $missing]} {
    error "pin_edges: [llength $missing] ports have no place, such as [lrange $missing 0 4]"
  }
}
