# ============================================================================
# cts_prepare.tcl : root gate, SRAM clock pins and clock wires
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- clock wires
# The tree is routed on M5 and above, so its wires are estimated with M5's
# 19 ohm/um rather than the platform's mixed 51 ohm/um, which would make the
# builder drive every leaf much harder than it needs.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- root gate
# The partition's root gate is the tree's root. It is moved to the core row
# next to the clock pin, so that the port net is a short stub and the whole
# insertion delay is built behind the gate, where the tree can balance it.
set root_gate NULL
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set root_gate [$iterm getInst]
  }
}
if {$root_gate eq "NULL"} {
  error "cts_prepare: no clock gate on the clk port's net"
}
# Every flop's clock passes this gate, and its enable comes late from the
# ports, so it takes the strongest and fastest gate of its kind.
$root_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

set clock_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set master [$root_gate getMaster]
set gate_x [expr {([$clock_box xMin] + [$clock_box xMax] - [$master getWidth]) / 2}]
set gate_x [expr {max([$core xMin], min($gate_x, [$core xMax] - [$master getWidth]))}]
$root_gate setLocation $gate_x [$core yMin]
$root_gate setPlacementStatus PLACED
detailed_placement
$root_gate setPlacementStatus FIRM
utl::info FLW 910 "Root clock gate [$root_gate getName] at [lmap value [$root_gate getLocation] {ord::dbu_to_microns $value}] um."

# ---------------------------------------------------------------- SRAM clock pins
# The builder would give the SRAMs a tree of their own, which clocks them
# well ahead of the flops that write and read them. Their clock pins are
# taken off the net here, and cts_repair.tcl hangs each on the register tree
# once it is built. The hook runs inside a procedure, hence the global.
set ::sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm [get_name [$pin port]]]
  set net [$iterm getNet]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 911 "[llength $::sram_clock_pins] SRAM clock pins left out of the tree."
