# ============================================================================
# place_repair.tcl : setup repair on the placed netlist
# ============================================================================

# The stock placement stage repairs slew and load only. Setup is repaired
# here too, at the slow corner, so that the placed timing reports what the
# clock tree stage starts from.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
