read_db $::env(ODB)
file mkdir [file dirname $::env(LIB)]

# ONE CORNER
# Only this corner's Liberty is loaded, so the view carries this corner's
# clock-to-output delays and not the slow ones.
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIBS) {
  read_liberty -corner $corner $lib
}

# CONSTRAINTS
# Without port drivers, which the model would count into every arc.
set ::bcr_timing_model 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# CLOCK UNCERTAINTY
# The views carry no clock uncertainty, which the chip adds at the top. The
# writer counts the setup uncertainty into each clock pin's minimum_period
# and into nothing else (0.30 ns of the 12.51 ns that it gave clk_core at ss
# in func), so it is taken off for the whole session.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set writer_view [file join [file dirname $::env(LIB)] writer [file tail $::env(LIB)]]
file mkdir [file dirname $writer_view]

# LEAST PERIODS
# Each clock pin's minimum_period is written back as the period that its
# clock's worst same-edge register path needs at zero clock slew, port
# paths left out as the writer leaves them. The writer's own clk_reg figure
# is that path at 1.49 ns of clock slew, the last point of its slew axis,
# 10 to 18 ps above the figure at zero slew.
set periods_file [file rootname $writer_view].periods
set periods [open $periods_file w]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[get_property $clock is_generated] || [llength $sources] != 1} {
    continue
  }
  set port [get_ports -quiet [get_full_name [lindex $sources 0]]]
  if {$port eq ""} {
    continue
  }
  set least [expr {[sta::find_clk_min_period $clock 0] * 1e9}]
  puts $periods [format "%s %.5f" [get_full_name $port] $least]
}
close $periods

write_timing_model -library_name $::env(LIBRARY) -cell_name bcr $writer_view

# FORWARDED CLOCK
# The clk_adc pin's edges after the clk_core edges that make them, without
# derates as the view's other delays. The view has no arc for them in func.
# The falling edge comes half a clk_adc period after the rising one.
if {[info exists ::env(CLOCKS)]} {
  unset_timing_derate
  sta::redirect_string_begin
  report_arrival -digits 4 [get_ports clk_adc]
  set text [sta::redirect_string_end]
  set half [expr {[get_property [get_clocks clk_adc_out] period] / 2.0}]
  set out [open $::env(CLOCKS) w]
  foreach {edge mark label offset} [list rise {\^} r 0.0 fall v f $half] {
    if {![regexp "\\(clk_adc_out $mark\\)\[^\n\]* $label (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no $edge arrival of clk_adc_out at the clk_adc pin in: $text"
    }
    puts $out [format "clk_adc pin %s early %.4f late %.4f" $edge [expr {$early - $offset}] [expr {$late - $offset}]]
  }
  close $out
}

# OUTPUT TABLES
# The writer keeps only some of the clock slews and loads of each
# clock-to-output table, and then moves the whole table by the worst
# interpolation error at the points that it left out, late tables up and
# early ones down. Each such table is timed again here at every point of
# its axes and written back whole, so that the view holds the block's own
# delays at its points.
set tables [file join [file dirname [info script]] handoff_tables.py]
set plan_file [file rootname $writer_view].plan
set grid_file [file rootname $writer_view].grid
exec python3 $tables plan $writer_view > $plan_file

set slews [dict create]
set loads [dict create]
set ports [dict create]
set file [open $plan_file]
foreach line [split [read $file] "\n"] {
  switch -- [lindex $line 0] {
    clock {
      dict set slews [lindex $line 1] [lrange $line 2 end]
    }
    port {
      lassign $line - port clock
      dict set loads $port [lrange $line 3 end]
      dict lappend ports $clock $port
    }
  }
}
close $file

unset_timing_derate
set grid [open $grid_file w]
dict for {clock clock_ports} $ports {
  set period [expr {[get_property [get_clocks $clock] period] * 1e-9}]
  foreach port $clock_ports {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
  set columns [tcl::mathfunc::max {*}[lmap port $clock_ports {llength [dict get $loads $port]}]]

  set row 0
  foreach slew [dict get $slews $clock] {
    set_input_transition $slew [get_ports $clock]
    for {set column 0} {$column < $columns} {incr column} {
      set timed {}
      foreach port $clock_ports {
        set axis [dict get $loads $port]
        if {$column < [llength $axis]} {
          set_load [expr {[lindex $axis $column] - [lindex $axis 0]}] [get_ports $port]
          lappend timed $port
        }
      }
      foreach port $timed {
        foreach {kind delay} {late max early min} {
          foreach edge {rise fall} {
            set path [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $delay]
            if {$path eq ""} {
              error "no $delay path from $clock to the $edge of $port"
            }
            set arrival [$path data_arrival_time]
            set arrival [expr {$arrival - floor($arrival / $period + 1e-9) * $period}]
            puts $grid [format "%s %s %s %d %d %.5f" $port $kind $edge $row $column [expr {$arrival * 1e9}]]
          }
        }
      }
    }
    incr row
  }
  set_input_transition 0 [get_ports $clock]
}
close $grid
exec python3 $tables apply $writer_view --plan $plan_file --grid $grid_file --periods $periods_file \
  --out $::env(LIB)
