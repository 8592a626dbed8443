# ============================================================================
# clock_ports.tcl : clock arrival at the port registers of a level
# ============================================================================
# Environment: CLOCK_TOP (design), CLOCK_LIBS, CLOCK_NETLISTS, CLOCK_SPEFS
# (pairs of instance path and file, "-" for the top's own), CLOCK_SDC,
# CLOCK_SCOPES (pairs of instance and root gate, "-" for the top's own
# ports), CLOCK_SKIP (port names left out)

proc refuse {message} {
  puts "clock: cannot run, $message"
  exit 1
}

foreach name {CLOCK_TOP CLOCK_LIBS CLOCK_NETLISTS CLOCK_SPEFS CLOCK_SDC CLOCK_SCOPES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "$name is not set"
  }
}
foreach path [concat $::env(CLOCK_LIBS) $::env(CLOCK_NETLISTS) $::env(CLOCK_SDC)] {
  if {![file exists $path]} {
    refuse "no file $path"
  }
}
foreach {instance path} $::env(CLOCK_SPEFS) {
  if {![file exists $path]} {
    refuse "no parasitics $path"
  }
}
set skipped [expr {[info exists ::env(CLOCK_SKIP)] ? $::env(CLOCK_SKIP) : {}}]

# ---------------------------------------------------------------- design
foreach path $::env(CLOCK_LIBS) {
  read_liberty $path
}
foreach path $::env(CLOCK_NETLISTS) {
  read_verilog $path
}
link_design $::env(CLOCK_TOP)

# ---------------------------------------------------------------- parasitics
foreach {instance path} $::env(CLOCK_SPEFS) {
  if {$instance eq "-"} {
    read_spef $path
  } else {
    read_spef -path $instance $path
  }
}

# ---------------------------------------------------------------- constraints
# The SDC's port budgets refer to the routed tree, which the procedure that it
# sources measures only once the tree is marked built.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- arrivals
# An arrival is taken midway between the early and the late analysis, which
# is the tree without its OCV derates. Times print in ps whatever the SDC's
# unit, scaled by the first clock's period.
set reference [lindex [all_clocks] 0]
set picoseconds [expr {[$reference period] * 1e12 / [get_property $reference period]}]

proc rising_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e20 || abs($late) > 1e20} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2 * $::picoseconds}]
}

proc figures {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set spread [expr {max($high - $mean, $mean - $low)}]
  return [format "min %.1f mean %.1f max %.1f spread %.1f" $low $mean $high $spread]
}

# clock pin of every register by instance, and the registers' data pins
set clock_pins {}
set clock_pin_names {}
set data_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
  dict set clock_pins [get_full_name $cell] $pin
  dict set clock_pin_names [get_full_name $pin] [get_full_name $cell]
}
foreach pin [all_registers -data_pins] {
  set cell [get_full_name [get_property $pin instance]]
  if {[dict exists $clock_pins $cell]} {
    dict set data_pins [get_full_name $pin] $cell
  }
}

# A register's clock is measured from the arrival at its clock port.
set source_arrival {}
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  dict set source_arrival [get_name $clock] [rising_arrival $source]
}
set half_period [expr {[get_property $reference period] * $picoseconds / 2}]

proc inside {name prefix} {
  expr {$prefix eq "" || [string first $prefix $name] == 0}
}

# The timer's fanout and fanin walks stop at a partition's pins, so each walk
# is taken up again from every partition pin on a net that it reached.
proc walk {direction start} {
  set found {}
  set queue [list $start]
  set seen {}
  while {[llength $queue]} {
    set from [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$direction eq "input"} {
      set pins [get_fanout -from $from -trace_arcs enabled]
    } else {
      set pins [get_fanin -to $from -trace_arcs enabled]
    }
    foreach pin $pins {
      lappend found $pin
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach next [get_pins -quiet -of_objects $net -filter "is_hierarchical == 1"] {
          set name [get_full_name $next]
          if {[get_property $next direction] ne $direction || [dict exists $seen $name]} continue
          dict set seen $name 1
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# ================================================================ scopes
foreach {scope gate_name} $::env(CLOCK_SCOPES) {
  if {$scope eq "-"} {
    set prefix ""
    set module $::env(CLOCK_TOP)
    set inputs [all_inputs]
    set outputs [all_outputs]
  } else {
    set instance [get_cells -quiet $scope]
    if {[llength $instance] != 1} {
      refuse "no partition instance $scope"
    }
    set prefix "$scope/"
    set module [get_property $instance ref_name]
    set inputs [get_pins -quiet -filter "direction == input" $scope/*]
    set outputs [get_pins -quiet -filter "direction == output" $scope/*]
  }

  # ports that carry data in this mode
  set ports {}
  foreach port [concat $inputs $outputs] {
    set name [get_property $port name]
    set left_out 0
    foreach pattern $skipped {
      if {[string match $pattern $name]} { set left_out 1 }
    }
    if {!$left_out} { lappend ports $port }
  }

  # registers behind the inputs and in front of the outputs
  set registers {}
  set sides {input {} output {}}
  foreach port $ports {
    set direction [get_property $port direction]
    foreach pin [walk $direction $port] {
      set name [get_full_name $pin]
      if {$direction eq "input" && [dict exists $data_pins $name]} {
        set cell [dict get $data_pins $name]
      } elseif {$direction eq "output" && [dict exists $clock_pin_names $name]} {
        set cell [dict get $clock_pin_names $name]
      } else {
        continue
      }
      if {![inside $cell $prefix]} continue
      dict set sides $direction $cell 1
      dict set registers $cell [dict get $clock_pins $cell]
    }
  }
  set label [expr {$scope eq "-" ? $module : $scope}]
  puts "clock: scope $label module $module ports [llength $ports] registers [dict size $registers] inputs [dict size [dict get $sides input]] outputs [dict size [dict get $sides output]]"

  # arrival from the clock port, by clock
  set arrivals {}
  set arrival_of {}
  dict for {cell pin} $registers {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      refuse "no clock reaches port register $cell"
    }
    set at [rising_arrival $pin]
    foreach clock $clocks {
      set name [get_name $clock]
      set insertion [expr {$at - [dict get $source_arrival $name]}]
      if {$insertion < 0 || $insertion > $half_period} {
        refuse "clock $name reaches $cell at [format %.1f $insertion] ps, which is not a rising edge"
      }
      dict lappend arrivals $name $insertion
    }
    dict set arrival_of [get_full_name $pin] $at
  }
  foreach clock [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $clock]
    puts "clock: ports $label clock $clock registers [llength $values] [figures $values]"
  }

  # root gate to the port registers that it clocks
  set gates [get_cells -quiet -filter "is_clock_gate == 1" "${prefix}${gate_name}*"]
  if {[llength $gates] != 1} {
    refuse "[llength $gates] clock gates match ${prefix}${gate_name}"
  }
  set gate_output [get_pins -filter "direction == output" -of_objects $gates]
  set gate_arrival [rising_arrival $gate_output]
  set behind {}
  foreach pin [get_fanout -from $gate_output -endpoints_only -trace_arcs all] {
    set name [get_full_name $pin]
    if {[dict exists $arrival_of $name]} {
      lappend behind [expr {[dict get $arrival_of $name] - $gate_arrival}]
    }
  }
  set gate_label [get_full_name $gates]
  set outside [expr {[dict size $registers] - [llength $behind]}]
  if {[llength $behind]} {
    puts "clock: gate $label $gate_label registers [llength $behind] outside $outside [figures $behind]"
  } else {
    puts "clock: gate $label $gate_label registers 0 outside $outside"
  }
}

puts "clock: done"
