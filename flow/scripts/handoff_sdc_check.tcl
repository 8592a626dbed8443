# ============================================================================
# handoff_sdc_check.tcl : timing of a routed netlist under given constraints
# ============================================================================
# Environment: CHECK_LIBS (one corner's Liberty), CHECK_NETLIST,
# CHECK_DESIGN, CHECK_SPEF (that corner's hand-off extraction), CHECK_SDC,
# CHECK_ROLE (project or plain), CHECK_STEM (path and name stem of the
# figures of the project's session, which the plain session compares with),
# CHECK_ALLOWED (message codes that the read may give)

proc fail {text} {
  puts "FAIL  handoff_sdc_check: $text"
  exit 1
}

# The constraints as the timer holds them, without the writer's comments.
proc held_lines {file} {
  set channel [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*(#|$)}]
  close $channel
  return $lines
}

foreach name {CHECK_LIBS CHECK_NETLIST CHECK_DESIGN CHECK_SPEF CHECK_SDC CHECK_ROLE CHECK_STEM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "cannot run, $name is not set"
  }
}
set role $::env(CHECK_ROLE)
if {$role ni {project plain}} {
  fail "cannot run, CHECK_ROLE is $role"
}
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "cannot run, no file $file"
  }
}
set stem $::env(CHECK_STEM)
if {$role eq "plain"} {
  foreach file [list $stem.project.slack $stem.project.sdc] {
    if {![file exists $file]} {
      fail "cannot run, no figures $file of the project's constraints"
    }
  }
}

# ---------------------------------------------------------------- design
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)

# ---------------------------------------------------------------- constraints
# The project's constraints measure the routed tree only once it is marked
# built. The plain file is read without that mark, as any timer would.
if {$role eq "project"} {
  set ::clock_tree_built 1
}
set stopped [catch {with_output_to_variable messages {read_sdc $::env(CHECK_SDC)}} reason]
puts -nonewline $messages
if {$stopped} {
  fail "read of $::env(CHECK_SDC) stopped: $reason"
}

# Every warning or error of the read fails the check, an object not found
# among them, but for the message codes of CHECK_ALLOWED.
set allowed {}
if {[info exists ::env(CHECK_ALLOWED)]} {
  set allowed $::env(CHECK_ALLOWED)
}
set faults {}
foreach line [split $messages "\n"] {
  if {![regexp -nocase {warning|error|not found} $line]} continue
  if {[regexp {\[(?:WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> code] && $code in $allowed} continue
  lappend faults $line
}
if {[llength $faults]} {
  fail "read of $::env(CHECK_SDC) gave [llength $faults] messages, the first: [lindex $faults 0]"
}

if {$role eq "plain"} {
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[llength [info commands $command]] || [llength [info procs ::$command]]} {
      fail "$::env(CHECK_SDC) loads the sign-off procedure $command"
    }
  }
  if {[namespace exists ::clock_arrival]} {
    fail "$::env(CHECK_SDC) loads the sign-off procedures"
  }
}

# ---------------------------------------------------------------- figures
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "handoff_sdc_check: %s setup %.4f hold %.4f" $role $setup $hold]
report_checks -path_delay max -format end -group_path_count 3 -digits 3
report_checks -path_delay min -format end -group_path_count 3 -digits 3
write_sdc $stem.$role.sdc

# The project's session leaves its figures for the plain one.
if {$role eq "project"} {
  set channel [open $stem.project.slack w]
  puts $channel [format "setup %.4f\nhold %.4f" $setup $hold]
  close $channel
  exit 0
}

# ---------------------------------------------------------------- comparison
# The slack must agree to 0.001 ps, and the constraints held line by line.
set channel [open $stem.project.slack]
set expected [read $channel]
close $channel
if {[catch {dict get $expected setup} project_setup] || [catch {dict get $expected hold} project_hold]
    || ![string is double -strict $project_setup] || ![string is double -strict $project_hold]} {
  fail "cannot read the figures in $stem.project.slack"
}

set mismatches {}
foreach {name plain project} [list setup $setup $project_setup hold $hold $project_hold] {
  if {abs($plain - $project) > 0.001} {
    lappend mismatches [format "%s %.4f against %.4f" $name $plain $project]
  }
}
set held [held_lines $stem.plain.sdc]
set project_held [held_lines $stem.project.sdc]
if {$held ne $project_held} {
  set count 0
  foreach line $held other $project_held {
    if {$line ne $other} { incr count }
  }
  lappend mismatches "$count lines of the constraints held differ from the project's"
}
if {[llength $mismatches]} {
  fail "$::env(CHECK_SDC): [join $mismatches {, }]"
}
puts [format "pass  handoff_sdc_check: %s setup %.4f hold %.4f, as the project's constraints" \
  [file tail $::env(CHECK_SDC)] $setup $hold]
