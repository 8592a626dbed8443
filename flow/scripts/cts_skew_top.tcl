# ============================================================================
# cts_skew_top.tcl : clock branches moved for the 1.1 GHz top
# ============================================================================

# ---------------------------------------------------------------- fill clock gates
# The fill register's clock gates take l2_fill_valid, which arrives 550 ps
# into the cycle from L2, and a clock gate's setup at SS (about 43 ps) is
# twice a flop's. Each of these gates takes its clock through up to two
# delay buffers, so that it and its registers take the edge later. The fill
# register's flops are port registers, which sign-off keeps within 5% of the
# period (45.5 ps) of the mean arrival, and the tree reaches the gates up to
# 18 ps apart: with two buffers on every gate, one gate's registers were
# routed 48.8 ps after the mean. So every gate takes two buffers, and a gate
# whose latest register then lies more than fill_delay_limit after the mean
# at SS gives up the buffer next to it, round by round with the mean counted
# again. The placement estimate of these registers' arrivals came within
# 3 ps of the routed ones, and sign-off read about 1 ps more.
set fill_delay_cell  BUFx4_ASAP7_75t_SL
set fill_delay_max   2
set fill_delay_limit 36.0
set block [ord::get_db_block]

# Arrival of every port register at SS, by pin name.
proc fill_port_arrivals {} {
  set arrivals {}
  dict for {pin value} [dict get [::clock_arrival::sinks clk] slow] {
    dict set arrivals [get_full_name $pin] $value
  }
  return $arrivals
}

# The port registers that a clock gate drives, through the tree's buffers.
proc fill_gate_registers {inst arrivals} {
  set registers {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^BUF} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
        continue
      }
      set pin [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $arrivals $pin]} {
        lappend registers $pin
      }
    }
  }
  return $registers
}

# The latest register of each gate, less the mean of all port registers.
proc fill_gate_lateness {gates} {
  set arrivals [fill_port_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set lateness {}
  foreach inst $gates {
    set values {}
    foreach pin [fill_gate_registers $inst $arrivals] {
      lappend values [dict get $arrivals $pin]
    }
    if {[llength $values] == 0} {
      error "fill clock gate [$inst getName] drives no port register"
    }
    dict set lateness $inst [expr {[tcl::mathfunc::max {*}$values] - $mean}]
  }
  return $lateness
}

set gates {}
foreach inst [$block getInsts] {
  if {![regexp {^ICGx} [[$inst getMaster] getName]]} {
    continue
  }
  foreach start [get_fanin -to [get_pins [$inst getName]/ENA] -startpoints_only] {
    if {[get_full_name $start] eq "l2_fill_valid"} {
      lappend gates $inst
      break
    }
  }
}

set buffers {}
foreach inst $gates {
  set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  for {set step 0} {$step < $fill_delay_max} {incr step} {
    insert_buffer -load_pins [get_pins [$inst getName]/CLK] -buffer_cell $fill_delay_cell \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed
  }
  dict set buffers $inst $fill_delay_max
}

# A gate over the limit takes its clock from the net before the buffer next
# to it, and that buffer and its net go.
for {set round 0} {$round < $fill_delay_max} {incr round} {
  estimate_parasitics -placement
  set lateness [fill_gate_lateness $gates]
  set removed 0
  foreach inst $gates {
    if {[dict get $lateness $inst] <= $fill_delay_limit || [dict get $buffers $inst] == 0} {
      continue
    }
    set clock [$inst findITerm CLK]
    set delayed [$clock getNet]
    set buffer [[$delayed getFirstOutput] getInst]
    if {![string match *_clock_delay* [$buffer getName]]} {
      error "fill clock gate [$inst getName]: [$buffer getName] is no delay buffer of this step"
    }
    set upper [[$buffer findITerm A] getNet]
    $clock disconnect
    $clock connect $upper
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed
    dict incr buffers $inst -1
    incr removed
  }
  if {$removed == 0} {
    break
  }
}
estimate_parasitics -placement
set lateness [fill_gate_lateness $gates]

set tally [dict create 0 0 1 0 2 0]
foreach inst $gates {
  dict incr tally [dict get $buffers $inst]
}
utl::info FLW 952 [format "Clock skew: %d fill clock gates take the edge through 0, 1 and 2 %s: %d, %d and %d gates; their latest register lies %.1f ps after the mean of the port registers at SS (limit %.1f)." \
  [llength $gates] $fill_delay_cell [dict get $tally 0] [dict get $tally 1] [dict get $tally 2] \
  [tcl::mathfunc::max {*}[dict values $lateness]] $fill_delay_limit]

# ---------------------------------------------------------------- partition clock pins
# The tree builder can hang a partition's clock pin so deep that its
# registers take the edge well after the top's, and the partition matching
# that follows only adds delay. A pin whose arrival plus its view's mean
# insertion lies over a buffer after the top's mean moves up the tree, one
# level at a time, to the net that feeds its driver.
set sinks [dict get [::clock_arrival::sinks clk] slow]
set top_mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}]
foreach inst [get_cells *] {
  if {![get_property $inst is_macro]} {
    continue
  }
  set pin [get_pins [get_full_name $inst]/clk]
  set insertion [view_insertion [get_property $inst ref_name] [get_property $pin slew_max]]
  set moved 0
  while {$moved < 2} {
    set late [expr {[pin_arrival $pin slow] + $insertion - $top_mean}]
    if {$late < 30.0} {
      break
    }
    set iterm [$block findITerm [get_full_name $pin]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
    incr moved
    estimate_parasitics -placement
  }
  utl::info FLW 953 [format "Clock skew: %s moved up %d levels, %.1f ps after the top's mean at SS." \
    [get_full_name $inst] $moved [expr {[pin_arrival $pin slow] + $insertion - $top_mean}]]
}
