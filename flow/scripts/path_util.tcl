# ============================================================================
# path_util.tcl : timing path tables for the stage reports
# ============================================================================

# Cell and wire parts of a path, in ps: a step into an instance output is a
# cell delay, any other step is the wire before a load. The start's own
# time is left out, a register's clock-to-output as well as a port's input
# delay, so that the clock tree's latency never shows as logic.
proc path_parts {path_end} {
  set cell 0.0
  set wire 0.0
  set cells 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell_output [expr {![get_property $pin is_port] && [get_property $pin direction] eq "output"}]
    if {$previous ne ""} {
      if {$cell_output} {
        set cell [expr {$cell + $arrival - $previous}]
        incr cells
      } else {
        set wire [expr {$wire + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  list $cell $wire $cells
}

# A table of path ends. No path at all means that the query names nothing,
# so the report stops there.
proc report_path_table {channel title path_ends} {
  if {![llength $path_ends]} {
    error "path_util: no path for $title"
  }
  puts $channel ""
  puts $channel $title
  puts $channel [format "  %8s %8s %8s %6s  %-44s %s" slack logic wire cells start end]
  foreach path_end $path_ends {
    lassign [path_parts $path_end] cell wire cells
    puts $channel [format "  %8.1f %8.1f %8.1f %6d  %-44s %s" \
      [get_property $path_end slack] $cell $wire $cells \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}

# Flops that a macro of this master loads directly or through buffers.
proc registers_behind_master {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set nets [list [$iterm getNet]]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set cell [$load getInst]
          set cell_master [[$cell getMaster] getName]
          if {[regexp {^(DFF|SDF)} $cell_master]} {
            lappend found [$cell getName]
          } elseif {[regexp {^(BUF|HB)} $cell_master]} {
            foreach out [$cell getITerms] {
              if {[$out isOutputSignal]} {
                lappend nets [$out getNet]
              }
            }
          }
        }
      }
    }
  }
  get_cells [lsort -unique $found]
}
