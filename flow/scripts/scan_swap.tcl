# ============================================================================
# scan_swap.tcl : scan flops in place of plain flops
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [scan_enable_net]

# ---------------------------------------------------------------- flops
# DFFHQN and SDFH share D, CLK and QN, and SDFH stores the inverse of SI
# while SE is high. odb cannot swap masters whose pins differ, so each flop
# is rebuilt under its own name.
set kept [scan_excluded_flops]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
    continue
  }
  if {[$inst getName] in $kept} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set old_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${old_name}__scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan_inst rename $old_name
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "scan_swap: [llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}

# ---------------------------------------------------------------- clock gates
# Synthesis ties the test enable of the gates that it infers low. Every gate
# must open in shift, so each tied SE is moved to scan_en.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
set gates 0
foreach inst $clock_gates {
  set enable [$inst findITerm SE]
  set tie [tie_driver [$enable getNet]]
  if {$tie eq "NULL"} {
    continue
  }
  $enable disconnect
  $enable connect $scan_en
  remove_if_unloaded $tie
  incr gates
}

utl::info FLW 901 "Scan: $swapped flops swapped, [llength $kept] kept plain, $gates clock gate test enables on scan_en."
