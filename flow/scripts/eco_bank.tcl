# ============================================================================
# eco_bank.tcl : port arbiter ECO on the routed bank
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DESIGN_DIR)/../scripts/eco_bank_util.tcl

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix u_port_arb.

set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Nets of the base
# ============================================================================
# ---------------------------------------------------------------- arbiter
# The base arbiter is one inverter on port_busy and one AND gate with
# fill_request. Both become dead and are removed.
set arbiter {}
foreach inst [$block getInsts] {
  if {[string match "${prefix}*" [$inst getName]]} {
    lappend arbiter $inst
  }
}
set inside_nets {}
foreach inst $arbiter {
  lappend inside_nets [[output_iterm $inst] getNet]
}
set port_busy NULL
set fill_request NULL
set fill_wins NULL
foreach inst $arbiter {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal] && $net ni $inside_nets} {
      if {[string match INV* [[$inst getMaster] getName]]} {
        set port_busy $net
      } else {
        set fill_request $net
      }
    } elseif {[$iterm isOutputSignal] && [llength [net_loads_outside $net $arbiter]]} {
      set fill_wins $net
    }
  }
}
if {[llength $arbiter] != 2 || "NULL" in [list $port_busy $fill_request $fill_wins]} {
  error "eco_bank: the base arbiter is not the inverter and AND gate that the ECO replaces"
}

# ---------------------------------------------------------------- registers
set reset [[find_inst {bank_rst_n$_DFF_P_}] findITerm QN]
set reset [$reset getNet]
set entry_state_n {}
for {set entry 0} {$entry < 4} {incr entry} {
  for {set bit 0} {$bit < 3} {incr bit} {
    set flop [find_inst "u_fill_buffer.entry_state\[$entry\]\[$bit\]\$_DFF_P_"]
    lappend entry_state_n [[$flop findITerm QN] getNet]
  }
}

# ---------------------------------------------------------------- fill buffer terms
# freed_refused is kept by name, and the base flow named the allocation of
# S8 and kept it from repair.
set freed_refused {}
for {set entry 0} {$entry < 4} {incr entry} {
  lappend freed_refused [find_net "u_fill_buffer.gen_entry\[$entry\].freed_refused"]
}
set allocate [find_net u_fill_buffer.s8_allocate]
$allocate setDoNotTouch 0
utl::info FLW 930 "ECO: allocation of S8 is net [$allocate getName]."

# ============================================================================
# Patch cells
# ============================================================================
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set port_nets [dict create \
  reset $reset \
  fill_request $fill_request \
  port_busy $port_busy \
  allocate $allocate \
  fill_wins $fill_wins]
for {set index 0} {$index < 12} {incr index} {
  dict set port_nets "entry_state_n\[$index\]" [lindex $entry_state_n $index]
}
for {set index 0} {$index < 4} {incr index} {
  dict set port_nets "freed_refused\[$index\]" [lindex $freed_refused $index]
}

# ---------------------------------------------------------------- dead cells
# The base flow kept the arbiter's cells from repair with dont_touch.
set touched [list $fill_request $port_busy $fill_wins]
foreach inst $arbiter {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $iterm disconnect
      if {$net in $inside_nets && ![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  set anchor [$inst getLocation]
  odb::dbInst_destroy $inst
}

# ---------------------------------------------------------------- new cells
# Flops come as DFFHQN and are built as the SDFH of the same size, as the
# base's scan swap does.
set new_insts {}
set new_flops {}
set patch_nets {}
foreach cell [read_patch_netlist $::env(ECO_PATCH_NETLIST)] {
  lassign $cell master_name name pins
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    set master_name SDFHx${size}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_bank: no master $master_name for $name"
  }
  set inst_name [escape_brackets $prefix[expr {[string match "_*" $name] ? "eco$name" : $name}]]
  set inst [odb::dbInst_create $block $master $inst_name]
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  if {[string match SDFH* $master_name]} {
    lappend new_flops $inst
  }
  dict for {pin net_name} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } elseif {[dict exists $patch_nets $net_name]} {
      set net [dict get $patch_nets $net_name]
    } else {
      set net [odb::dbNet_create $block [escape_brackets ${prefix}eco$net_name]]
      dict set patch_nets $net_name $net
    }
    [$inst findITerm $pin] connect $net
  }
}
lappend touched {*}[dict values $port_nets] {*}[dict values $patch_nets]

# ---------------------------------------------------------------- spare group
# A metal-only change to the age can neither resize nor move a cell, and
# the regular spares stand too far from fill_wins. A small SLVT group is
# placed with the new cells, its inputs tied low by its own tie cell.
set spare_cells {
  tie0  TIELOx1_ASAP7_75t_SL
  flop0 SDFHx1_ASAP7_75t_SL
  buf0  BUFx2_ASAP7_75t_SL
  inv0  INVx1_ASAP7_75t_SL
  nand0 NAND2x1_ASAP7_75t_SL
  nand1 NAND2x1_ASAP7_75t_SL
  nor0  NOR2x1_ASAP7_75t_SL
  nor1  NOR2x1_ASAP7_75t_SL
  aoi0  AOI21x1_ASAP7_75t_SL
  aoi1  AOI21x1_ASAP7_75t_SL
  xnor0 XNOR2x1_ASAP7_75t_SL
}
set spare_low [odb::dbNet_create $block ${prefix}spare_low]
set spare_gates {}
foreach {kind master_name} $spare_cells {
  set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}spare_$kind]
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  if {$kind eq "tie0"} {
    [$inst findITerm L] connect $spare_low
    lappend spare_gates $inst
    continue
  }
  if {$kind eq "flop0"} {
    [$inst findITerm D] connect $spare_low
    lappend new_flops $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      $iterm connect $spare_low
    }
  }
  lappend spare_gates $inst
}
lappend touched $spare_low
utl::info FLW 931 "ECO: [llength $new_insts] cells added, [llength $new_flops] of them flops, [llength $arbiter] removed."

# ============================================================================
# Placement
# ============================================================================
# Fillers within 7 um round the arbiter give way to the new cells. Every
# cell of the base is locked, so only the new cells are placed.
set window [window_around $anchor 7.0]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && [boxes_overlap [$inst getBBox] $window]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::info FLW 932 "ECO: $fillers fillers removed round the arbiter."

set statuses {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement

# ============================================================================
# Clock and scan
# ============================================================================
# ---------------------------------------------------------------- clock
# The flops hang on the nearest leaf of the bank clock's tree that has room
# for them within the tree's own largest leaf.
set leaf [nearest_clock_leaf $new_flops [find_inst u_root_gate.u_icg]]
foreach inst $new_flops {
  [$inst findITerm CLK] connect $leaf
}
lappend touched $leaf
utl::info FLW 933 "ECO: flops clocked from [$leaf getName]."

# ---------------------------------------------------------------- scan
# The flops join their chain behind the nearest chained flop on the same
# leaf, which keeps the shift links between them free of skew. Any hold
# buffers of the base stay behind them, in front of the next flop.
set chains [read_chain_file $::env(ECO_BASE_CHAINS)]
lassign [nearest_chain_flop $chains $new_flops $leaf] chain position
set before [find_inst [lindex [dict get $chains $chain] $position]]
set next_names [lrange [dict get $chains $chain] [expr {$position + 1}] end]
if {[llength $next_names]} {
  set next_pin [[find_inst [lindex $next_names 0]] findITerm SI]
} else {
  set next_pin [[net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] findITerm A]
}
set link [[$before findITerm QN] getNet]
set link_load [first_load_towards $next_pin $link]
if {$link_load eq "NULL"} {
  error "eco_bank: [$before getName] does not feed the next link of chain $chain"
}
$link_load disconnect
set scan_enable [[$before findITerm SE] getNet]
set previous $link
set flop_order [lsort -command compare_names $new_flops]
foreach inst $flop_order {
  [$inst findITerm SI] connect $previous
  [$inst findITerm SE] connect $scan_enable
  set previous [[$inst findITerm QN] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
    [$inst findITerm QN] connect $previous
    lappend touched $previous
  }
}
$link_load connect $previous
lappend touched $link $scan_enable

set order [linsert [dict get $chains $chain] [expr {$position + 1}] {*}[lmap inst $flop_order {$inst getName}]]
dict set chains $chain $order
write_chain_file $::env(RESULTS_DIR)/scan_chains.txt $chains
utl::info FLW 934 "ECO: flops joined chain $chain behind [$before getName]."

global_connect
foreach inst $spare_gates {
  $inst setDoNotTouch 1
}

# ============================================================================
# Routing
# ============================================================================
# Every net whose pins changed loses its wires and is routed again.
set rerouted 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 935 "ECO: [llength [lsort -unique $touched]] nets changed, $rerouted wires removed."
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# ---------------------------------------------------------------- repair
# The base flow's margins: setup at 0 and hold at ROUTE_HOLD_MARGIN. Setup
# repair only sizes and swaps cells, and hold repair runs only where an end
# misses the margin, so the rest of the base stays as it is.
time_extracted $::env(RESULTS_DIR)/6_eco_route.spef
report_eco_slack "after routing"
report_checks -path_delay max -corner slow -digits 1 -fields {cap slew fanout}

set hold_margin $::env(ROUTE_HOLD_MARGIN)
set setup_missed [expr {[worst_slack -max -corner slow] < 0}]
set hold_missed [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < $hold_margin}]
global_route -start_incremental
if {$setup_missed} {
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal -skip_gate_cloning
}
if {$hold_missed} {
  repair_timing -hold -hold_margin $hold_margin
}

# ---------------------------------------------------------------- fill_wins inverters
# fill_wins now settles after the allocation of S8, through an AOI21 that
# has no larger size, and setup repair stops at 0 ps. Each inverter of the
# base on fill_wins is then sized up to INVx2 in place, keeping its left
# edge, where the wider cell covers only fill. Fill is placed again at the
# end, and no other cell of the base moves.
set inverter_master [$db findMaster INVx2_ASAP7_75t_SL]
foreach load [net_loads_outside $fill_wins $new_insts] {
  set inverter [$load getInst]
  set old_master [$inverter getMaster]
  if {![string match INV* [$old_master getName]] || [$old_master getWidth] >= [$inverter_master getWidth]} {
    continue
  }
  set box [$inverter getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  $inverter swapMaster $inverter_master
  set box [$inverter getBBox]
  lassign [$inverter getLocation] x y
  $inverter setLocation [expr {$x + $left - [$box xMin]}] [expr {$y + $bottom - [$box yMin]}]
  set box [$inverter getBBox]
  set covered {}
  set blocked 0
  foreach inst [$block getInsts] {
    if {$inst eq $inverter || ![boxes_overlap [$inst getBBox] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      continue
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend covered $inst
    } else {
      set blocked 1
    }
  }
  if {$blocked} {
    $inverter swapMaster $old_master
    $inverter setLocation $x $y
    utl::info FLW 938 "ECO: no room to size up [$inverter getName] on fill_wins."
    continue
  }
  foreach inst $covered {
    odb::dbInst_destroy $inst
  }
  foreach net [list $fill_wins [[output_iterm $inverter] getNet]] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 937 "ECO: [$inverter getName] on fill_wins sized up to [$inverter_master getName]."
}

global_route -end_incremental
check_placement
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
time_extracted $::env(RESULTS_DIR)/6_eco_repair.spef
report_eco_slack "after repair"

# ============================================================================
# Fill and results
# ============================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef

source $::env(DESIGN_DIR)/../scripts/final_summary.tcl
