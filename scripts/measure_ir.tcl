source [file join [file dirname [info script]] measure_load.tcl]

set corner $::env(MEASURE_CORNER)
set limit_pct 3.0
set failures 0

set propagated [clock_tree_present]
set supply [load_corner $corner $propagated]
puts "clocks [expr {$propagated ? "propagated through the tree" : "ideal, no tree yet"}]"

# ACTIVITY
# Every net other than a clock switches 0.1 times per clk_core period. An
# input activity propagated through the logic is not used: it gave register
# outputs more than one transition a cycle and the interpolator's adders
# over a hundred, so the drop followed the depth of the arithmetic.
set_power_activity -global -activity 0.1 -duty 0.5

# BANK POWER
# Each bank's own Liberty figure is raised by the estimate for its kind.
set estimate_mw {coefficient 4.0 history 2.0}
set banks [get_cells -hierarchical -filter "ref_name == $bank_macro"]
if {[llength $banks] != $bank_total} {
  puts "FAIL  [llength $banks] banks, not $bank_total"
  exit 1
}
foreach bank $banks {
  set name [get_full_name $bank]
  if {[regexp -nocase {coef} $name]} {
    set kind coefficient
  } elseif {[regexp -nocase {hist} $name]} {
    set kind history
  } else {
    puts "FAIL  $name is neither a coefficient nor a history bank"
    exit 1
  }
  set liberty_w [lindex [sta::instance_power $bank [sta::cmd_scene]] 3]
  set power_w [expr {$liberty_w + [dict get $estimate_mw $kind] / 1000.0}]
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $bank] getName] -power $power_w
  puts [format "%-40s %-11s %.2f mW" $name $kind [expr {$power_w * 1000}]]
}

# FEEDS
# The block is fed only at the ends of its met5 straps, where the grid has
# its pins on the west and east edges. Those pins become the sources, and
# a supply pin anywhere else fails.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict set supplies [$net getName] [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
  }
}
if {[dict size $supplies] != 2} {
  puts "FAIL  supply nets [dict keys $supplies], not one power and one ground"
  exit 1
}

dict for {net nominal} $supplies {
  set channel [open $out_dir/ir_${net}_sources.csv w]
  set feeds {west 0 east 0 elsewhere 0}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5"} {
          dict incr feeds elsewhere
          continue
        }
        if {[$box xMin] == [$die xMin]} {
          dict incr feeds west
        } elseif {[$box xMax] == [$die xMax]} {
          dict incr feeds east
        } else {
          dict incr feeds elsewhere
          continue
        }
        puts $channel [format "%.3f,%.3f,%.3f,%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                         [expr {min([$box getDX], [$box getDY]) / double($dbu)}] $nominal]
      }
    }
  }
  close $channel
  puts "$net fed at [dict get $feeds west] strap ends on the west edge and [dict get $feeds east] on the east edge"
  if {[dict get $feeds west] == 0 || [dict get $feeds east] == 0 || [dict get $feeds elsewhere] > 0} {
    puts "FAIL  $net is not fed at met5 strap ends on the west and east edges alone ($feeds)"
    exit 1
  }
}

# VIA RESISTANCE
# The technology LEF gives no cut resistance, and the flow's RC settings
# leave via3 and via4 at a tenth of the kit's or less. The kit's typical
# figures per cut, from the extraction section of its Magic technology
# file, are set instead.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# DROP
# The worst pin voltage of each rail is read from the solver's own file.
dict for {net nominal} $supplies {
  set voltage_file $out_dir/ir_${net}_$corner.csv
  file delete $voltage_file
  set_pdnsim_net_voltage -net $net -voltage $nominal
  analyze_power_grid -net $net -vsrc $out_dir/ir_${net}_sources.csv -voltage_file $voltage_file
  set channel [open $voltage_file]
  gets $channel header
  if {[lindex [split $header ,] end] ne "Voltage"} {
    puts "FAIL  $voltage_file does not end its lines with the voltage: $header"
    exit 1
  }
  set worst 0.0
  set pins 0
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} {
      puts "FAIL  unreadable line in $voltage_file: $line"
      exit 1
    }
    set worst [expr {max($worst, abs($voltage - $nominal))}]
    incr pins
  }
  close $channel
  if {$pins == 0} {
    puts "FAIL  $net: no pin voltages in $voltage_file"
    exit 1
  }
  set drop_pct [expr {100.0 * $worst / $supply}]
  set verdict [expr {$drop_pct <= $limit_pct ? "pass" : "FAIL"}]
  puts [format "%-5s %s static drop %.1f mV, %.2f%% of %.2f V over %d pins at %s, limit %.0f%%" \
          $verdict $net [expr {$worst * 1000}] $drop_pct $supply $pins $corner $limit_pct]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

if {$failures > 0} {
  puts "IR measurement at $corner: $failures rails over the limit"
  exit 1
}
puts "IR measurement at $corner: every rail within the limit"
