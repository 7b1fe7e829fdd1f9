source [file join [file dirname [info script]] measure_load.tcl]

# A pin behind an odd number of inverters sees the rising source edge as a fall.
proc arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  return [expr {min($rise, $fall)}]
}

proc clock_nets_routed {} {
  set net [[ord::get_db_block] findNet clock_root_net]
  return [expr {$net ne "NULL" && [$net getWire] ne "NULL"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  set box [$net getTermBBox]
  return [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set corner $::env(MEASURE_CORNER)
load_corner $corner 1
unset_timing_derate

# A database before routing is estimated with met3 clock wires at the
# extracted capacitance, as the post-tree hook estimates them.
if {![clock_nets_routed]} {
  set_layer_rc -layer met3 -capacitance 1.5e-4 -resistance 1.567e-4
  estimate_parasitics -placement
}

# TAPS OF EACH SINK
# Each clk_core sink is followed up the tree to the nearest tap net (a
# name starting clock_tap_), counting the cells between them. The clk_adc
# registers are left out, so the divider tap shows the divider alone.
set origin [get_property [sta::get_port_pin [get_ports clk_core]] arrival_max_rise]
set taps {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {"clk_adc" in [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
    continue
  }
  set name [get_full_name $pin]
  regexp {^(.*)/([^/]+)$} $name -> instance_name pin_name
  set iterm [[$block findInst $instance_name] findITerm $pin_name]
  set net [$iterm getNet]
  set levels 0
  set cells {}
  while {![string match clock_tap_* [$net getName]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
    set input NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        set input $term
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    incr levels
  }
  dict lappend taps [$net getName] [list [expr {[arrival $pin] - $origin}] $levels [join $cells ,]]
}

# REPORT
# One line for each tap: the tap's own output, the spread of its sinks,
# the depth and cells of its leaf tree, and the wire into the tap.
puts [format "%-42s %5s %7s %7s %7s %7s %6s %8s %8s  %s" tap sinks tap_ns min_ns mean_ns max_ns levels in_um out_um leaf_path]
foreach tap [lsort [dict keys $taps]] {
  set rows [dict get $taps $tap]
  set arrivals [lmap row $rows {lindex $row 0}]
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  set deepest [lindex [lsort -integer -index 1 $rows] end]
  set net [$block findNet $tap]
  set driver [driver_of $net]
  set tap_time nan
  set in_um 0
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set tap_time [expr {[arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]]] - $origin}]
    set in_um [wire_length [[$inst findITerm A] getNet]]
  }
  puts [format "%-42s %5d %7.3f %7.3f %7.3f %7.3f %6d %8.0f %8.0f  %s" $tap [llength $rows] $tap_time \
    [tcl::mathfunc::min {*}$arrivals] [expr {$total / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals] \
    [lindex $deepest 1] $in_um [wire_length $net] [lindex $deepest 2]]
}
