# CLOCK LATENCY
# Insertion and skew on the extracted wires, first with the constraints'
# derates, then without them. clk_adc counts from clk_core's port, through
# the divider and the mux.
sta::redirect_file_begin $::env(REPORTS_DIR)/6_clocks.rpt
foreach corner $::env(CORNERS) {
  puts "corner $corner, derated"
  report_clock_latency -clock {clk_core clk_adc clk_reg} -corner $corner
}

foreach type {early late} {
  set_timing_derate -$type 1.0
  set_timing_derate -$type 1.0 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
}
foreach corner $::env(CORNERS) {
  puts "corner $corner, nominal"
  report_clock_latency -clock {clk_core clk_adc clk_reg} -corner $corner
}

# Registers and bank clock pins alone, lock-up latches aside: late
# arrivals are the slow corner's and early ones the fast corner's. The
# registers behind the clock mux count as clk_adc's alone.
set adc_pins [lmap pin [all_registers -clock clk_adc -edge_triggered -clock_pins] {get_full_name $pin}]
foreach clock {clk_core clk_adc clk_reg} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {$clock eq "clk_core"} {
    set pins [lmap pin $pins {expr {[get_full_name $pin] in $adc_pins ? [continue] : $pin}}]
  }
  foreach {edge property} {slow arrival_max_rise fast arrival_min_rise} {
    set arrivals [lmap pin $pins {get_property $pin $property}]
    set total 0.0
    foreach arrival $arrivals {
      set total [expr {$total + $arrival}]
    }
    puts [format "%s %s: %d pins, insertion %.2f to %.2f ns, mean %.2f ns, skew %.2f ns" $clock $edge \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {$total / [llength $arrivals]}] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
}
set divider [get_pins -of_objects [get_nets clock_tap_divider_net] -filter "direction == input"]
puts [format "divider clock pins: %.2f ns slow, %.2f ns fast" \
  [tcl::mathfunc::max {*}[lmap pin $divider {get_property $pin arrival_max_rise}]] \
  [tcl::mathfunc::min {*}[lmap pin $divider {get_property $pin arrival_min_rise}]]]
sta::redirect_file_end

# WORST SLACK
# Setup and hold in every scene, shift's as the repair sees them. Reading
# the constraints again for the modes puts their derates back, and the
# routed parasitics are read again for shift's scenes. The crossing into
# clk_adc and the chains' lock-up latches are the hold-critical paths at
# the fast corner.
source [file join [file dirname [info script]] modes.tcl]
read_spef $::env(RESULTS_DIR)/6_final.spef
sta::redirect_file_begin $::env(REPORTS_DIR)/6_slack.rpt
foreach scene {slow fast shift_slow shift_fast} {
  puts [format "%-10s setup %7.3f ns  hold %7.3f ns" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts "\nhold from clk_core into clk_adc, fast"
report_checks -path_delay min -from [get_clocks clk_core] -to [get_clocks clk_adc] -scenes fast -format end
foreach scene {fast shift_fast} {
  puts "\nhold into the lock-up latches, $scene"
  report_checks -path_delay min -to [get_cells scan_lockup_*] -scenes $scene -group_path_count 3 -format end
}
sta::redirect_file_end
