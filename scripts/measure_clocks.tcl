source [file join [file dirname [info script]] measure_load.tcl]

set corner $::env(MEASURE_CORNER)
set skew_limit 0.6
set insertion_limit {clk_core 3.5 clk_adc 4.0}
set failures 0

# Clocks are always propagated here, so a database without a tree shows
# its bare clock nets rather than ideal zeros.
load_corner $corner 1
if {![clock_tree_present]} {
  puts "note: clk_core has no tree in this database"
}

# Skew and insertion are the tree's own figures, so the derates are taken off.
unset_timing_derate

foreach pin [unannotated_drivers] {
  if {[llength [get_property $pin clocks]] > 0} {
    puts "FAIL  clock net of [get_full_name $pin] has no parasitics"
    incr failures
  }
}

# SINKS
# Every register clock pin goes to the clock that reaches it. The banks'
# clk0 and clk1 pins and the divider register must be among the clk_core sinks.
set sinks {clk_core {} clk_reg {} clk_adc {}}
set sink_names {}
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    set clock [get_full_name $clock]
    if {[dict exists $sinks $clock]} {
      dict lappend sinks $clock $pin
      dict set sink_names $clock [get_full_name $pin] 1
    }
  }
}

set banks [get_cells -hierarchical -filter "ref_name == $bank_macro"]
set bank_pins [get_pins -of_objects $banks -filter "name == clk0 || name == clk1"]
if {[llength $bank_pins] != 2 * $bank_total} {
  puts "FAIL  [llength $bank_pins] bank clock pins found, not [expr {2 * $bank_total}]"
  incr failures
}
foreach pin $bank_pins {
  if {![dict exists $sink_names clk_core [get_full_name $pin]]} {
    puts "FAIL  bank pin [get_full_name $pin] is not a clk_core sink"
    incr failures
  }
}

set clock_mux [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__mux2_*" u_clocks*]
set divided_net [get_nets -of_objects [get_pins -of_objects $clock_mux -filter "name == A0"]]
set divider [get_cells -of_objects [get_pins -of_objects $divided_net -filter "direction == output"]]
set divider_pin [get_pins -of_objects $divider -filter "is_register_clock == 1"]
if {[llength $clock_mux] != 1 || [llength $divider_pin] != 1} {
  puts "FAIL  divider register not found behind the clock mux under u_clocks"
  incr failures
} elseif {![dict exists $sink_names clk_core [get_full_name $divider_pin]]} {
  puts "FAIL  divider register [get_full_name $divider_pin] is not a clk_core sink"
  incr failures
} else {
  set divider_arrival [get_property $divider_pin arrival_max_rise]
  puts [format "divider register %s, clock at %.3f ns" [get_full_name $divider_pin] $divider_arrival]
}

# ARRIVALS
# Times are those of the rising source edge at each sink, from the clk_core
# or clk_reg port. clk_adc is timed from the clk_core port through the divider.
set table {}
foreach clock {clk_core clk_reg clk_adc} {
  set source [expr {$clock eq "clk_reg" ? "clk_reg" : "clk_core"}]
  set origin [get_property [sta::get_port_pin [get_ports $source]] arrival_max_rise]
  set earliest {}
  set latest {}
  foreach pin [dict get $sinks $clock] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "FAIL  $clock has no arrival at $name"
      incr failures
      continue
    }
    set arrival [expr {$arrival - $origin}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
  }
  if {$latest eq ""} {
    puts "FAIL  $clock has no sinks"
    incr failures
    continue
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  dict set table $clock [list [llength [dict get $sinks $clock]] [lindex $earliest 0] [lindex $latest 0] $skew]
  puts "$clock earliest [format %.3f [lindex $earliest 0]] ns at [lindex $earliest 1]"
  puts "$clock latest [format %.3f [lindex $latest 0]] ns at [lindex $latest 1]"
}

# REPORT
puts ""
puts [format "%-9s %6s %12s %12s %8s" clock sinks earliest_ns latest_ns skew_ns]
dict for {clock row} $table {
  lassign $row count earliest latest skew
  puts [format "%-9s %6d %12.3f %12.3f %8.3f" $clock $count $earliest $latest $skew]
}
puts ""

dict for {clock row} $table {
  lassign $row count earliest latest skew
  if {$clock in {clk_core clk_reg}} {
    set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
    puts [format "%-5s %s skew %.3f ns at %s, limit %.1f ns" $verdict $clock $skew $corner $skew_limit]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
  if {[dict exists $insertion_limit $clock]} {
    set limit [dict get $insertion_limit $clock]
    set verdict [expr {$latest <= $limit ? "pass" : "FAIL"}]
    puts [format "%-5s %s insertion %.3f ns at %s, limit %.1f ns" $verdict $clock $latest $corner $limit]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "clock measurement at $corner: $failures failed"
  exit 1
}
puts "clock measurement at $corner: every target met"
