# ============================================================================
# cts_root_level.tcl : first tree level below the walker's root gate
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/scan_common.tcl

set block [ord::get_db_block]
set root_gate [$block findInst u_root_gate.u_icg]
if {$root_gate eq "NULL"} {
  error "cts_root_level: no root gate"
}
set root_net [[$root_gate findITerm GCLK] getNet]

# ---------------------------------------------------------------- builder's level
# The tree builder may drive the whole walker from one buffer behind the
# root gate, which puts some 30 ps more between the gate and the port
# registers than a split first level. The buffers on the gate's net are
# taken out, and their loads are driven again from four buffers, one for
# each quarter round the gate.
set first_level {}
set loads {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    lappend first_level $inst
  }
}
if {![llength $first_level]} {
  error "cts_root_level: no buffer behind the root gate"
}
foreach buffer $first_level {
  set output [[output_iterm $buffer] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
}
foreach buffer $first_level {
  set output [[output_iterm $buffer] getNet]
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $buffer
  if {![llength [$output getITerms]]} {
    odb::dbNet_destroy $output
  }
}

# ---------------------------------------------------------------- quarters
# Loads are sorted by angle seen from the gate and split into four runs of
# equal count. Each new buffer stands at the centre of its loads.
lassign [$root_gate getLocation] gate_x gate_y
set polar {}
foreach load $loads {
  lassign $load inst pin
  lassign [$inst getLocation] x y
  lappend polar [list [expr {atan2($y - $gate_y, $x - $gate_x)}] $inst $pin $x $y]
}
set polar [lsort -real -index 0 $polar]
set count 4
set per_buffer [expr {int(ceil(double([llength $polar]) / $count))}]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
for {set index 0} {$index < $count} {incr index} {
  set members [lrange $polar [expr {$index * $per_buffer}] [expr {($index + 1) * $per_buffer - 1}]]
  if {![llength $members]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 3]}]
    set sum_y [expr {$sum_y + [lindex $member 4]}]
  }
  set buffer [odb::dbInst_create $block $master clk_root_level_$index]
  set net [odb::dbNet_create $block clk_root_level_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach member $members {
    [[lindex $member 1] findITerm [lindex $member 2]] connect $net
  }
  $buffer setLocation [expr {int($sum_x / [llength $members])}] [expr {int($sum_y / [llength $members])}]
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
utl::info FLW 917 "Root level: [llength $first_level] builder buffers replaced by $count for [llength $loads] loads."

# ---------------------------------------------------------------- pass-through buffers
# Below the second level the builder adds buffers that drive only buffers,
# to delay the ungated leaves as far as the branches behind the inferred
# gates. The port registers hang on those leaves and cannot take the extra
# level within the root gate's budget, so each such buffer is moved up to
# the first level's net, beside the buffer that drove it, as a BUFx12f. The
# gated branches then end up to one buffer delay after the ungated leaves,
# which setup and hold repair see.
proc drives_only_buffers {inst} {
  set output [[output_iterm $inst] getNet]
  set count 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    incr count
  }
  expr {$count > 0}
}

set second_level {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[output_iterm $inst] getNet] getITerms] {
    if {[$load isInputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
      lappend second_level [$load getInst]
    }
  }
}
set second_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set moved 0
foreach buffer $second_level {
  set first_net [[$buffer findITerm A] getNet]
  foreach iterm [[[output_iterm $buffer] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] || ![drives_only_buffers $inst]} {
      continue
    }
    $iterm disconnect
    $inst swapMaster $second_master
    [$inst findITerm A] connect $first_net
    incr moved
  }
}
utl::info FLW 918 "Root level: $moved pass-through buffers moved up to the first level's nets."

# ---------------------------------------------------------------- second level
# On some placements the builder puts more levels under its root buffer:
# branch buffers that drive only leaf buffers, and leaf buffers that drive
# further leaf buffers beside their clock gates (at the 1.1 GHz grade, 4 of
# its 10 loads were branches, and 207 registers stood three buffers below
# the gate). Each such level puts the port registers behind it one buffer
# delay later, past the root gate's budget. With CTS_ROOT_BRANCHES =
# collapse, every buffer that a second-level buffer drives is moved up to
# the first level's net, until no second-level buffer drives a buffer, and
# a branch left without loads is taken out.
if {[info exists ::env(CTS_ROOT_BRANCHES)] && $::env(CTS_ROOT_BRANCHES) eq "collapse"} {
  set leaves 0
  set branches 0
  set again 1
  while {$again} {
    set again 0
    set first_nets {}
    foreach iterm [$root_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend first_nets [[output_iterm $inst] getNet]
      }
    }
    foreach first_net $first_nets {
      set second_level {}
      foreach iterm [$first_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend second_level $inst
        }
      }
      foreach buffer $second_level {
        set output [[output_iterm $buffer] getNet]
        set below {}
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend below $iterm
          }
        }
        foreach iterm $below {
          $iterm disconnect
          $iterm connect $first_net
          incr leaves
          set again 1
        }
        set loads 0
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {!$loads} {
          foreach iterm [$buffer getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
              $iterm disconnect
            }
          }
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
          incr branches
        }
      }
    }
  }
  utl::info FLW 919 "Root level: $leaves buffers moved up to the first level's nets, $branches branch buffers taken out."
}

global_connect
detailed_placement
