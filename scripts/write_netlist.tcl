# ============================================================================
# write_netlist.tcl : stitched netlist of a placed database
# ============================================================================
# Environment: NETLIST_DB (placed .odb), NETLIST_OUT (Verilog to write)

foreach name {NETLIST_DB NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "write_netlist: $name is not set"
    exit 1
  }
}
if {![file exists $::env(NETLIST_DB)]} {
  puts stderr "write_netlist: no placed database at $::env(NETLIST_DB)"
  exit 1
}

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
