# SESSION
# One corner and one mode. A placed database has its wires estimated from
# the placement and ideal clocks, or its tree once that is built (TREE); a
# routed one takes its extraction and the built tree.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
} else {
  if {![info exists ::env(NO_WIRES)]} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
  }
  if {[info exists ::env(TREE)]} {
    set ::clock_tree_built 1
  }
}
source $::env(SDC)

# PATHS
# Every endpoint under the margin, its worst path each, as JSON for the
# classifier.
set delay_type $::env(DELAY_TYPE)
set out [open $::env(OUT) w]
puts $out "\{\"endpoints\": "
close $out
report_checks -path_delay $delay_type -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX) -format json >> $::env(OUT)

# SCAN HEADS
# Paths through the lock-up latches, which borrow, apart from the rest.
set latches {}
foreach cell [all_registers -cells] {
  if {[string match scan_lockup_* [get_full_name $cell]]} {
    lappend latches $cell
  }
}
set out [open $::env(OUT) a]
puts $out ", \"latches\": "
close $out
if {$delay_type eq "max" && [llength $latches] > 0} {
  report_checks -path_delay max -through [get_pins -of_objects $latches -filter "direction == output"] \
    -group_path_count 100 -endpoint_path_count 1 -format json >> $::env(OUT)
} else {
  set out [open $::env(OUT) a]
  puts $out "{\"checks\": \[\]}"
  close $out
}
set out [open $::env(OUT) a]
puts $out "\}"
close $out

report_tns
report_wns
puts "cells [llength [get_cells *]] registers [llength [all_registers -cells]] latches [llength $latches]"
