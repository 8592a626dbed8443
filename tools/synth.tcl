# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the SS corner
# ============================================================================

set split [lsearch -exact $argv --]
lassign [lrange $argv 0 3] top out_dir threads sdc
set macro_libs [lrange $argv 4 [expr {$split - 1}]]
set rtl_files [lrange $argv [expr {$split + 1}] end]
if {$split < 4 || ![llength $rtl_files]} {
  puts stderr "synth.tcl: expected TOP OUT_DIR THREADS SDC \[MACRO_LIB ..\] -- RTL_FILE .."
  exit 1
}
file mkdir $out_dir $out_dir/hints
set_thread_count $threads

# ---------------------------------------------------------------- libraries
# Slow corner, three thresholds. The macros come last, since the first file
# sets the units.
set platform $env(FLOW_HOME)/platforms/asap7
foreach tag {RVT LVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz]
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz]
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz]
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz]
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib]
}
foreach lib $macro_libs {
  read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lib $macro_libs {
  set lef $platform/lef/[file rootname [file tail $lib]].lef
  if {[file exists $lef]} {
    read_lef -library $lef
  }
}
flow_source $platform/setRC.tcl

# ---------------------------------------------------------------- cells
# DFFHQx4 has no scan twin, and every flop is swapped for SDFH after the
# floorplan. The x1p and xp sizes are barred in layout as well.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ---------------------------------------------------------------- design
# Registers keep their names and polarity for the equivalence check and for
# the scan and keep-out hooks, which find cells by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The bank's port arbiter stays one module, so that the ECO replaces its cone.
foreach file $rtl_files {
  if {[file tail $file] eq "dcw_bank_port_arb.sv"} {
    set_keep_hierarchy dcw_bank_port_arb
  }
}

# The top is built with its partitions as black boxes.
set rtl_options [list -top $top]
if {$top eq "dcw_top"} {
  lappend rtl_options -blackbox dcw_bank -blackbox dcw_walker
}
read_rtl {*}$rtl_options {*}$rtl_files

# ---------------------------------------------------------------- clock gating
# The gates that synthesis infers have SE tied low, and the scan swap after
# the floorplan moves each SE to scan_en. ICGx2 is the wrapper's own cell.
unset_dont_use {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R}
if {$top eq "dcw_walker"} {
  # The walker's port registers keep their enable multiplexers, so that they
  # hang on the root gate's tree with no gate between, and every other
  # enable takes one gate for up to 16 flops, which it drives alone.
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -max_bits 16 -except {
    u_lanes.lane_* u_request.request_* u_request.skid_* u_mmu.mmu_req_* u_mmu.paddr*
    u_mmu.fault* u_control.cfg_rdata* u_control.command_*
  }
} else {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4
}

# ---------------------------------------------------------------- constraints
read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------- build
synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints

# ---------------------------------------------------------------- results
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Cell counts by kind and threshold, for the run records.
set counts [dict create cells 0 flops 0 gates 0 macros 0 R 0 L 0 SL 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  if {[string match DFF* $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts gates
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
}
set report [open $out_dir/cell_counts.txt w]
puts $report [format "%-18s %s" level $top]
dict for {key value} $counts {
  set label [dict get {cells cells flops flops gates clock_gates macros macros R rvt L lvt SL slvt} $key]
  puts $report [format "%-18s %d" $label $value]
}
set cells [expr {max(1, [dict get $counts cells])}]
puts $report [format "%-18s %.1f" slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]]
close $report
