# ============================================================================
# cts_skew_top.tcl : clock branches moved for the 1.1 GHz top
# ============================================================================

# ---------------------------------------------------------------- fill clock gates
# The fill register's clock gates take l2_fill_valid, which arrives 550 ps
# into the cycle from L2, and each gate sees the clock one gated branch
# (about 40 ps) and the tree's derate before the registers that the port
# budget counts from. Each of these gates gets its clock through delay
# buffers, so that it and its registers take the edge later. The fill
# register's flops are port registers, which sign-off keeps within 5% of
# the period of the mean arrival: three buffers put them 54.7 ps after it,
# two 32.8 ps.
set fill_delay_cell BUFx4_ASAP7_75t_SL
set fill_delay_count 2
set block [ord::get_db_block]
set delayed 0
foreach inst [$block getInsts] {
  if {![regexp {^ICGx} [[$inst getMaster] getName]]} {
    continue
  }
  set from_fill 0
  foreach start [get_fanin -to [get_pins [$inst getName]/ENA] -startpoints_only] {
    if {[get_full_name $start] eq "l2_fill_valid"} {
      set from_fill 1
    }
  }
  if {!$from_fill} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  for {set step 0} {$step < $fill_delay_count} {incr step} {
    insert_buffer -load_pins [get_pins [$inst getName]/CLK] -buffer_cell $fill_delay_cell \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed
  }
  incr delayed
}
utl::info FLW 952 "Clock skew: $delayed fill clock gates take the edge through $fill_delay_count $fill_delay_cell each."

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
