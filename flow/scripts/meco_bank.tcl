# ============================================================================
# meco_bank.tcl : metal-only age change on the routed ECO bank
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DESIGN_DIR)/../scripts/eco_bank_util.tcl

read_db $::env(MECO_BASE_DB)
set block [ord::get_db_block]
set prefix u_port_arb.

set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set record [open $::env(REPORTS_DIR)/6_meco_changes.rpt w]

# ============================================================================
# Nets of the ECO revision
# ============================================================================
# The age flops give QN. The third bit's next state is an AOI21 of that bit,
# the carry into it and the clear, and the win gate is the AOI21 on fill_wins
# that reads the third bit. The scan link to the next flop's SI is not a
# load of the logic.
proc age_flop {bit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "u_port_arb.age\\\[$bit\\\]*" $name] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "meco_bank: [llength $found] flops for age bit $bit"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "meco_bank: [$inst getName]/$pin is not connected"
  }
  return $net
}

set age2 [age_flop 2]
set age2_n [pin_net $age2 QN]
set next_gate [net_driver [pin_net $age2 D]]
if {![string match AOI21* [[$next_gate getMaster] getName]] || [pin_net $next_gate A1] ne $age2_n} {
  error "meco_bank: the third age bit's next state is not the AOI21 of the ECO"
}
set carry_n [pin_net $next_gate A2]
set clear [pin_net $next_gate B]

set win_pins [lmap iterm [net_loads_outside $age2_n [list $next_gate]] {
  expr {[[$iterm getMTerm] getName] eq "SI" ? [continue] : $iterm}
}]
if {[llength $win_pins] != 1} {
  error "meco_bank: the third age bit has [llength $win_pins] loads besides its next state"
}
set win_pin [lindex $win_pins 0]
set win_gate [$win_pin getInst]
set fill_wins [[output_iterm $win_gate] getNet]

# The S8 allocation enters the win select through the gate that drives the
# win gate's other AND input.
set select_gate [net_driver [pin_net $win_gate A2]]
set allocate NULL
foreach net [input_nets $select_gate] {
  set driver [net_driver $net]
  if {$driver ne "NULL" && ![string match "${prefix}*" [$driver getName]]} {
    set allocate $net
  }
}
if {$allocate eq "NULL"} {
  error "meco_bank: no S8 allocation into [$select_gate getName]"
}

# ---------------------------------------------------------------- spares
set spares [dict create]
foreach kind {flop0 nor0 nor1 inv0 aoi0 xnor0} {
  dict set spares $kind [find_inst ${prefix}spare_$kind]
}
set spare_low [find_net ${prefix}spare_low]
set flop [dict get $spares flop0]
set age3_n [pin_net $flop QN]

# ============================================================================
# Slack before the change
# ============================================================================
proc path_slack {through} {
  set paths [find_timing_paths -through $through -path_delay max -corner slow -group_path_count 1]
  if {![llength $paths]} {
    return "untimed"
  }
  format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc report_paths {channel title nets} {
  lassign $nets fill_wins allocate
  set figures [list \
    [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
    [path_slack [get_nets [$fill_wins getName]]] [path_slack [get_nets [$allocate getName]]]]
  puts $channel [format "%-8s setup SS %6.1f ps  hold SS %6.1f ps  hold FF %6.1f ps  fill_wins %s ps  S8 loop %s ps" \
    $title {*}[lrange $figures 0 4]]
  foreach net [list $fill_wins $allocate] {
    report_checks -through [get_nets [$net getName]] -path_delay max -corner slow -digits 1 \
      -fields {cap slew} > $::env(REPORTS_DIR)/6_meco_[string tolower $title]_[expr {$net eq $fill_wins ? "fill_wins" : "s8_loop"}].rpt
  }
}

time_extracted $::env(RESULTS_DIR)/6_meco_before.spef
puts $record "# slack at SS and FF, worst path through fill_wins and the S8 allocation at SS"
report_paths $record before [list $fill_wins $allocate]

# ============================================================================
# Change
# ============================================================================
# Every cell keeps its master and place, so the change is wires only. The
# fourth bit is the spare flop, which already hangs on the age flops' leaf
# and chain.
#   carry    = NOT busy AND age[2:0] = 7     NOR2 of the third bit's carry and age[2]
#   age3 D   = NOT clear AND (age3 OR carry)  AOI21 of age3_n, NOT carry and clear
#   age2 D   = NOT clear AND (age2 XOR carry into it), an XNOR2 and a NOR2
set cells_before [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]}]
global_route -start_incremental

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] [escape_brackets u_port_arb.meco_$name]
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  list $old $net
}

set touched {}
set carry [new_net age_carry]
set carry_n3 [new_net age_carry_n]
set age3_next [new_net age3_next]
set age2_differs [new_net age2_same]
set age2_next [new_net age2_next]

lappend touched {*}[rewire [dict get $spares nor0] A $carry_n]
lappend touched {*}[rewire [dict get $spares nor0] B $age2_n]
lappend touched {*}[rewire [dict get $spares nor0] Y $carry]
lappend touched {*}[rewire [dict get $spares inv0] A $carry]
lappend touched {*}[rewire [dict get $spares inv0] Y $carry_n3]
lappend touched {*}[rewire [dict get $spares aoi0] A1 $age3_n]
lappend touched {*}[rewire [dict get $spares aoi0] A2 $carry_n3]
lappend touched {*}[rewire [dict get $spares aoi0] B $clear]
lappend touched {*}[rewire [dict get $spares aoi0] Y $age3_next]
lappend touched {*}[rewire $flop D $age3_next]
lappend touched {*}[rewire [dict get $spares xnor0] A $age2_n]
lappend touched {*}[rewire [dict get $spares xnor0] B $carry_n]
lappend touched {*}[rewire [dict get $spares xnor0] Y $age2_differs]
lappend touched {*}[rewire [dict get $spares nor1] A $clear]
lappend touched {*}[rewire [dict get $spares nor1] B $age2_differs]
lappend touched {*}[rewire [dict get $spares nor1] Y $age2_next]
set old_next [[$age2 findITerm D] getNet]
lappend touched {*}[rewire $age2 D $age2_next]
lappend touched {*}[rewire $win_gate [[$win_pin getMTerm] getName] $age3_n]

# The ECO's AOI21 for the third bit is left driving no load.
puts $record "\n# spares used"
dict for {kind inst} $spares {
  puts $record [format "%-28s %-22s %s um" [$inst getName] [[$inst getMaster] getName] \
    [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]]
}
puts $record "\n# pins moved"
puts $record "[$age2 getName]/D from [$old_next getName] to [$age2_next getName], which leaves the ECO's AOI21 [$next_gate getName] unloaded"
puts $record "[$win_gate getName]/[[$win_pin getMTerm] getName] from [$age2_n getName] to [$age3_n getName]"

# ---------------------------------------------------------------- unchanged cells
proc check_cells {cells_before stage} {
  set cells_after [lmap inst [[ord::get_db_block] getInsts] {
    list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
  }]
  if {[lsort $cells_before] ne [lsort $cells_after]} {
    error "meco_bank: a cell was added, removed, resized or moved $stage"
  }
}
check_cells $cells_before "by the change"

# ============================================================================
# Routing
# ============================================================================
set rerouted {}
foreach net [lsort -unique $touched] {
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts $record "\n# nets rerouted"
foreach name [lsort $rerouted] {
  puts $record "  $name"
}
utl::info FLW 940 "Metal ECO: [dict size $spares] spares used, [llength $rerouted] nets rerouted."
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
check_placement
check_cells $cells_before "by routing"

time_extracted $::env(RESULTS_DIR)/6_meco_after.spef
puts $record ""
report_paths $record after [list $fill_wins $allocate]
close $record

# ============================================================================
# Results
# ============================================================================
# No fill is placed again, since every cell of the ECO revision stays.
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef

source $::env(DESIGN_DIR)/../scripts/final_summary.tcl
