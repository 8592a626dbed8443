# ============================================================================
# cts_prepare_walker.tcl : walker clock gates and root gate placement
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/cts_prepare.tcl

# ---------------------------------------------------------------- clock gates
# Synthesis gives each enable of the core one gate for up to 16 flops. The x4
# cell drives them with no buffer behind it, so a gated flop is as deep in
# the tree as a port register behind its leaf buffer, and the port registers
# are not delayed to match the gated branches. grt_prepare_walker.tcl moves
# the gates to SLVT once the tree is built.
set resized 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
    incr resized
  }
}
utl::info FLW 914 "$resized clock gates resized to ICGx4_ASAP7_75t_R."

# ---------------------------------------------------------------- root gate
# The insertion delay below the root gate comes off the budget of its
# enable, so the gate stands at the centre of its sinks and the ungated
# wire from the clock pin runs up to it.
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach inst [$block getInsts] {
  if {$inst ne $root_gate && [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
}
$root_gate setPlacementStatus PLACED
$root_gate setLocation [expr {int($sum_x / $sinks)}] [expr {int($sum_y / $sinks)}]
detailed_placement
$root_gate setPlacementStatus FIRM
utl::info FLW 916 "Root clock gate [$root_gate getName] at the centre of $sinks sinks,\
  [lmap value [$root_gate getLocation] {ord::dbu_to_microns $value}] um."
