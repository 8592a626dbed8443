# ============================================================================
# pdn_partition.tcl : partition grid, rails to M6 supply pins
# ============================================================================

# ---------------------------------------------------------------- nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# M1 and M2 rails on every row, M5 and M6 straps. The M6 straps are the
# partition's supply pins, which the top feeds from M7 at most 10 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The strap pitch is a setting of the level (PDN_STRAP_PITCH, in um), 5.4 at
# 1.0 GHz, so that a speed grade can set it for its own power.
set strap_pitch [expr {[info exists ::env(PDN_STRAP_PITCH)] ? $::env(PDN_STRAP_PITCH) : 5.4}]
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------- SRAMs
# The SRAM supply pins run along M4 across each macro, and the M5 straps
# that pass over it pick them up.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
