# ============================================================================
# bus_plan_top.tcl : L2 port wires across the bank row
# ============================================================================

# The L2 pins stand on the north edge above banks 1 and 2, and their logic in
# the band under the bank row. No cell can stand over a bank, so repair put
# the repeaters of these nets in the channels beside the banks: a fill bit
# ran 50 um along the north strip, down the channel through ten buffers and
# back, some 200 ps where the straight M7 wire over the bank takes about 30.
# Each L2 net therefore gets a port buffer in the north strip and a drop
# buffer at the top of the band, both under its pin, and the wire between
# them is kept from repair, so that it runs straight over the bank.
source $::env(DESIGN_DIR)/../scripts/plan_top.tcl

set block [ord::get_db_block]
set plan [bank_row_plan]
lassign [dict get $plan u_bank1] bank1_x bank_y
set row_height 0.27
set strip_height 4.32
set drop_y [expr {$bank_y - $strip_height - $row_height}]
set port_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - $row_height}]
set port_cell  BUFx6f_ASAP7_75t_SL
set drop_cell  BUFx6f_ASAP7_75t_SL

proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc pin_x {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ---------------------------------------------------------------- L2 nets
set inputs {}
set outputs {}
foreach term [$block getBTerms] {
  if {![regexp {^l2_} [$term getName]]} {
    continue
  }
  if {[$term getIoType] eq "INPUT"} {
    lappend inputs $term
  } else {
    lappend outputs $term
  }
}

# The port buffer is the one cell on the port's net, as the port buffering
# of global placement left it.
proc port_buffer {term} {
  set iterms [[$term getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "bus plan: [$term getName] has [llength $iterms] cells on its net, not one port buffer"
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    error "bus plan: [$term getName] reaches [$inst getName] without a port buffer"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "bus plan: [$inst getName] has no output net"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  error "bus plan: [$inst getName] has no input net"
}

set count 0
set drops {}
foreach term [concat $inputs $outputs] {
  set x [pin_x $term]
  set port [port_buffer $term]
  replace_cell [$port getName] $port_cell
  place_at $port $x $port_y
  set name [regsub -all {[^A-Za-z0-9_]} [$term getName] _]

  # An input's drop buffer drives the port buffer's loads, and an output's
  # drives its port buffer, so the kept wire always lies between the two.
  if {[$term getIoType] eq "INPUT"} {
    set over [output_net $port]
    set drop [insert_buffer -net [$over getName] -buffer_cell $drop_cell \
      -buffer_name ${name}_drop -net_name ${name}_dropped]
    set over [output_net $port]
  } else {
    set over [input_net $port]
    set drop [insert_buffer -load_pins [get_pins [$port getName]/A] -buffer_cell $drop_cell \
      -buffer_name ${name}_drop -net_name ${name}_over]
    set over [input_net $port]
  }
  set drop [$block findInst [get_full_name $drop]]
  place_at $drop $x $drop_y
  dict set drops [$term getName] $drop
  $port setDoNotTouch 1
  [$term getNet] setDoNotTouch 1
  $drop setDoNotTouch 1
  $over setDoNotTouch 1
  incr count
}
utl::info FLW 950 "Bus plan: $count L2 nets cross the bank row straight on kept wires."

# ---------------------------------------------------------------- fill enable tree
# l2_fill_valid enables the fill register's 86 clock gates, spread under
# banks 1 and 2. Repair grew a tree four buffers deep for it, about 100 ps.
# The tree is taken down, and the drop buffer drives one buffer for each run
# of at most 20 loads along x, at the run's middle.
set drop [dict get $drops l2_fill_valid]
$drop setDoNotTouch 0
replace_cell [$drop getName] BUFx16f_ASAP7_75t_SL
set trunk [output_net $drop]
set tree {}
set nets [list $trunk]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend tree [$inst getName]
      lappend nets [output_net $inst]
    }
  }
}
if {[llength $tree]} {
  remove_buffers {*}$tree
}
set loads {}
foreach iterm [$trunk getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$iterm getInst] [$iterm getMTerm]]
  }
}
set loads [lsort -real -index 0 $loads]
set run_size 20
set runs [expr {([llength $loads] + $run_size - 1) / $run_size}]
set per_run [expr {([llength $loads] + $runs - 1) / $runs}]
for {set run 0} {$run < $runs} {incr run} {
  set group [lrange $loads [expr {$run * $per_run}] [expr {($run + 1) * $per_run - 1}]]
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $group {
    lassign $load x y inst mterm
    lappend pins [get_pins [$inst getName]/[$mterm getName]]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set branch [insert_buffer -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_SL \
    -buffer_name l2_fill_valid_branch -net_name l2_fill_valid_branched]
  set branch [$block findInst [get_full_name $branch]]
  place_at $branch [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $branch setDoNotTouch 1
  [output_net $branch] setDoNotTouch 1
}
$drop setDoNotTouch 1
$trunk setDoNotTouch 1
utl::info FLW 954 "Bus plan: l2_fill_valid drives [llength $loads] loads through $runs branch buffers, [llength $tree] repair buffers taken out."

# ---------------------------------------------------------------- fill clock gates
# The fill register's clock gates take l2_fill_valid as their enable, 550 ps
# into the cycle and one gated branch earlier than the register, and the
# RVT gate's setup alone is 57 ps at SS. The gates on that enable take SLVT.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} $master -> size]} {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  if {$enable eq "NULL"} {
    continue
  }
  set from_fill 0
  foreach start [get_fanin -to [get_pins [$inst getName]/ENA] -startpoints_only] {
    if {[get_full_name $start] eq "l2_fill_valid"} {
      set from_fill 1
    }
  }
  if {$from_fill} {
    replace_cell [$inst getName] ${size}_ASAP7_75t_SL
    incr swapped
  }
}
utl::info FLW 951 "Bus plan: $swapped fill clock gates on l2_fill_valid take SLVT."

detailed_placement
source $::env(DESIGN_DIR)/../scripts/place_repair.tcl
