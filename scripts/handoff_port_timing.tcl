# LOADING
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design bcr

# CONSTRAINTS
# The timing view holds the block's own delays: ports without budgets or
# drivers, and clocks without uncertainty. The hand-off constraints are
# read without their port delays and drivers to match.
set file [open $::env(SDC)]
set text [read $file]
close $file
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^(set_input_delay|set_output_delay|set_driving_cell) } $line]} {
    lappend kept $line
  }
}
set bare $::env(WORK)/bare_$::env(MODE).sdc
set file [open $bare w]
puts $file [join $kept "\n"]
close $file
read_sdc $bare
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
read_spef $::env(SPEF)

# PARASITICS
# Every driver with a load must be annotated, else the figures are ideal.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set bare_drivers 0
foreach line [lrange [split $report "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr bare_drivers
  }
}

set out [open $::env(FIGURES) w]
puts $out "unannotated $bare_drivers"

# PORT FIGURES
# Each named port is timed from or to its clock's edge with no budget, in
# ns. A port path is shorter than one period of its clock, so the launch
# edge is the last multiple of the period before the arrival. A path end
# is read at once, since the next search frees it.
proc path_figures {path period} {
  if {$path eq ""} {
    return {}
  }
  set arrival [$path data_arrival_time]
  set delay [expr {$arrival - floor($arrival / $period + 1e-9) * $period}]
  return [list $delay [$path margin] [$path target_clk_delay]]
}

proc figure_line {kind port clock edge value} {
  if {$value eq ""} {
    return "$kind $port $clock $edge none"
  }
  return [format "%s %s %s %s %.5f" $kind $port $clock $edge [expr {$value * 1e9}]]
}

foreach {direction port clock} $::env(PORTS) {
  if {$direction eq "in"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load 0 [get_ports $port]
  }
}

# Input checks carry the constraints' derates, as the view's setup and hold
# arcs do.
foreach {direction port clock} $::env(PORTS) {
  if {$direction ne "in"} {
    continue
  }
  set period [expr {[get_property [get_clocks $clock] period] * 1e-9}]
  foreach edge {rise fall} {
    set late [path_figures [find_timing_paths -${edge}_from [get_ports $port] -path_delay max] $period]
    set early [path_figures [find_timing_paths -${edge}_from [get_ports $port] -path_delay min] $period]
    set setup ""
    set hold ""
    if {$late ne ""} {
      lassign $late delay margin latency
      set setup [expr {$delay + $margin - $latency}]
    }
    if {$early ne ""} {
      lassign $early delay margin latency
      set hold [expr {$latency + $margin - $delay}]
    }
    puts $out [figure_line setup $port $clock $edge $setup]
    puts $out [figure_line hold $port $clock $edge $hold]
  }
}

# LEAST PERIODS
# For each clock on a port, the period that its worst same-edge register
# path needs, with the derates still on, as in the view's minimum_period.
# A half-cycle path, such as a bank read, needs twice its own time, and the
# worst of those is written beside it.
proc worst_register_path {args} {
  foreach path_end [find_timing_paths {*}$args -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_full_name [get_property $path_end startpoint]]
    set to [get_full_name [get_property $path_end endpoint]]
    # A port's name is the only one without an instance.
    if {[string first / $from] >= 0 && [string first / $to] >= 0} {
      return [list [get_property $path_end slack] $from $to]
    }
  }
  return {}
}

foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[get_property $clock is_generated] || [llength $sources] != 1} {
    continue
  }
  set port [get_ports -quiet [get_full_name [lindex $sources 0]]]
  if {$port eq ""} {
    continue
  }
  set period [get_property $clock period]
  set least [expr {[sta::find_clk_min_period $clock 0] * 1e9}]
  set window [list -slack_min [expr {$period - $least - 0.0005}] -slack_max [expr {$period - $least + 0.0005}]]
  set same [worst_register_path -from $clock -to $clock {*}$window]
  if {$same eq ""} {
    set same [list none none none]
  }
  set half 0.0
  set half_path [list none none]
  foreach {launch capture} {fall rise rise fall} {
    set found [worst_register_path -${launch}_from $clock -${capture}_to $clock]
    if {$found ne "" && $period - 2 * [lindex $found 0] > $half} {
      set half [expr {$period - 2 * [lindex $found 0]}]
      set half_path [lrange $found 1 2]
    }
  }
  puts $out [format "period %s %s %.5f %.5f %s %s %.5f %s %s" [get_full_name $port] [get_name $clock] $period $least \
               [lindex $same 1] [lindex $same 2] $half {*}$half_path]
}

# The view's clock-to-output arcs are plain delays without derates, which
# the chip applies to the block as to any cell.
unset_timing_derate
foreach {direction port clock} $::env(PORTS) {
  if {$direction ne "out"} {
    continue
  }
  set period [expr {[get_property [get_clocks $clock] period] * 1e-9}]
  foreach edge {rise fall} {
    set late [path_figures [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] $period]
    set early [path_figures [find_timing_paths -${edge}_to [get_ports $port] -path_delay min] $period]
    puts $out [figure_line late $port $clock $edge [lindex $late 0]]
    puts $out [figure_line early $port $clock $edge [lindex $early 0]]
  }
}

# The clk_adc pin's edges, which the functional view reports beside it
if {[llength [get_clocks -quiet clk_adc_out]] > 0 && $::env(MODE) eq "func"} {
  sta::redirect_string_begin
  report_arrival -digits 4 [get_ports clk_adc]
  set text [sta::redirect_string_end]
  set half [expr {[get_property [get_clocks clk_adc_out] period] / 2.0}]
  foreach {edge mark label offset} [list rise {\^} r 0.0 fall v f $half] {
    if {[regexp "\\(clk_adc_out $mark\\)\[^\n\]* $label (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      puts $out [format "pin clk_adc clk_adc_out %s %.4f %.4f" $edge [expr {$early - $offset}] [expr {$late - $offset}]]
    } else {
      puts $out "pin clk_adc clk_adc_out $edge none none"
    }
  }
}
close $out
