# ============================================================================
# pdn_top.tcl : top grid, M8 and M9 mesh down to the partitions
# ============================================================================

source $::env(DESIGN_DIR)/../scripts/plan_top.tcl

# ---------------------------------------------------------------- nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails and M5 and M6 straps serve the top's own cells, which are sparse.
# Every horizontal route of the band must cross each M5 column, and the via
# stacks from the rails up to a strap take M4 tracks there. The M5 straps of
# the two nets therefore stand apart, each net every 10.8 um, so that a
# column holds a stack every other row only. With the partitions' pairs of
# straps every 5.4 um these columns overflowed under the bank row. M7 runs
# everywhere at 9.6 um for each net, over the partitions too, and the M8 and
# M9 mesh above it carries the supply from the bump sites, which stand 40 um
# apart for each rail on M9. M8 and M9 carry no signal, so their straps take
# the deck's widest metal (2 um) with the 1 um spacing that it needs. With
# M8 every 20 um and M9 every 40 um, the top's drop at the workload's power
# was 3.3% on VDD and 3.7% on VSS, most of it in M8 between the bump columns
# and the banks, and with M8 every 6 um it was 2.0% and 2.1%, most of it in
# M9. M9 repeats every 8 um, the pitch at which each bump column, VSS at
# 11.08 um and VDD at 31.08 um, still lands on a strap of its own net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 5.28  -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::m7_strap_width -spacing $::m7_strap_spacing \
  -pitch $::m7_strap_pitch -offset $::m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 2.0   -pitch 8.0  -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's cut spacing above M6, so the cuts
# between M6 and M7 and between M8 and M9 are spaced out by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- partitions
# Each partition's supply pins are its M6 straps. The M7 straps that cross
# them drop onto every one, so no partition strap is fed from its ends.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {dcw_bank dcw_walker} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
