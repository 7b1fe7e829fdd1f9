# EARLY TAPS
# A pin that must see the clock early is taken off its leaf and hung on a
# buffer of its own, fed from the tree where the clock arrives before the
# target. The walk goes up from the leaf to the last driver whose output,
# with the tap buffer's own delay, still comes ahead of the target. Only
# nets of the leaf's own polarity qualify: the tree is built of inverters.

# A pin behind an odd number of inverters sees the rising edge as a fall.
proc clock_arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc early_tap {name pins target {among_pins 0} {master sky130_fd_sc_hd__clkbuf_8}} {
  set block [ord::get_db_block]
  set tap_delay 0.3
  set net [[lindex $pins 0] getNet]
  set source $net
  set anchor [[lindex $pins 0] getInst]
  set inverted 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {!$inverted} {
      set source $net
      set anchor $inst
      if {[clock_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]]] + $tap_delay <= $target} {
        break
      }
    }
    if {[[$driver getMTerm] getName] eq "Y"} {
      set inverted [expr {!$inverted}]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }

  # A tap stands by its source, so that it gains the time it is made for,
  # but a channel group's tap and the divider's stand at the middle of their
  # pins, so that the source's strong buffer drives the long wire and the
  # tap only a short one.
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {!$among_pins} {
    set box [$anchor getBBox]
    $tap setLocation [$box xMax] [$box yMin]
  } else {
    set xs [lmap iterm $pins {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $pins {lindex [[$iterm getInst] getLocation] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $tap setLocation $x $y
  }
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $source
  set tap_net [odb::dbNet_create $block ${name}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  foreach iterm $pins {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tap_net
    $inst setDoNotTouch $held
  }
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets ${name}_net]
  return [$source getName]
}

# Clock pins below a net, through the tree's buffers and inverters (any
# combinational cell with one input)
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {![[$inst getMaster] isSequential] && [llength $inputs] == 1} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc latest_arrival {iterms} {
  set arrivals [lmap iterm $iterms {
    clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }]
  return [tcl::mathfunc::max {*}$arrivals]
}

set block [ord::get_db_block]
set gates {}
set divider_pins {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[string match {u_clocks.divider_count*} [$inst getName]]} {
    lappend divider_pins [$inst findITerm CLK]
  } elseif {[$inst getName] eq "u_clocks.u_adc_clock_mux.u_mux"} {
    set mux_input [$inst findITerm A1]
  }
}
lappend divider_pins $mux_input

# Registers behind a clock gate come later than the rest by the gate's own
# delay, which the tree builder does not take out, and the banks' clock
# pins come late by their own load. Each gate is fed early enough to meet
# the mean of the free registers, and each late bank pin to come 0.1 ns
# after it, which is where the placement estimate leaves the routed mean.
proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [latest_arrival [list $iterm]]}]
  }
  return [expr {$total / [llength $iterms]}]
}

set bank_pins {}
set free_sinks {}
foreach iterm [clock_sinks [[$block findBTerm clk_core] getNet]] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend bank_pins $iterm
  } elseif {$inst ni $gates && $iterm ni $divider_pins} {
    lappend free_sinks $iterm
  }
}
set free_mean [mean_arrival $free_sinks]

foreach gate $gates {
  set gated_latest [latest_arrival [clock_sinks [[$gate findITerm GCLK] getNet]]]
  if {$gated_latest - $free_mean < 0.1} {
    continue
  }
  set gate_clock [$gate findITerm CLK]
  set arrival [latest_arrival [list $gate_clock]]
  set name clock_tap_[lindex [split [$gate getName] .] 0]
  set source [early_tap $name [list $gate_clock] [expr {$arrival - ($gated_latest - $free_mean)}]]
  utl::info FLW 972 "[$gate getName] on $name from $source, its registers up to [format %.2f $gated_latest] ns against a mean of [format %.2f $free_mean] ns"
}

# A bank tap stands by its source in the channel and drives the wire round
# to the bank's far edge, up to 130 fF, so it takes a clkbuf_16.
set index 0
foreach iterm $bank_pins {
  set arrival [latest_arrival [list $iterm]]
  if {$arrival - $free_mean < 0.1} {
    continue
  }
  set name clock_tap_bank_$index
  set source [early_tap $name [list $iterm] [expr {$free_mean + 0.1}] 0 sky130_fd_sc_hd__clkbuf_16]
  utl::info FLW 973 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name from $source, at [format %.2f $arrival] ns"
  incr index
}

# The outer channels hold few registers along long wires, and those of a
# late third take a tap of their own in the same way.
foreach net [$block getNets] {
  if {![regexp {^clock_tap_(north|south)_\w+$} [$net getName]]} {
    continue
  }
  set sinks [lmap iterm [clock_sinks $net] {
    expr {[[[$iterm getInst] getMaster] isBlock] || $iterm in $divider_pins ? [continue] : $iterm}
  }]
  if {[llength $sinks] == 0} {
    continue
  }
  set latest [latest_arrival $sinks]
  if {$latest - $free_mean < 0.15} {
    continue
  }

  # The registers are cut into groups no wider than 150 um along the
  # channel, each with a tap of its own, to keep the clock slew low on the
  # long channel wires.
  set by_x [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [[$iterm getInst] getLocation] 0]}]]
  set span [expr {150 * [$block getDbUnitsPerMicron]}]
  set groups {}
  set group {}
  set group_start 0
  foreach item $by_x {
    lassign $item iterm x
    if {[llength $group] > 0 && $x - $group_start > $span} {
      lappend groups $group
      set group {}
    }
    if {[llength $group] == 0} {
      set group_start $x
    }
    lappend group $iterm
  }
  lappend groups $group
  set part 0
  foreach group $groups {
    set name [$net getName]_early_$part
    set source [early_tap $name $group [expr {$free_mean + 0.1}] 1]
    utl::info FLW 974 "[llength $group] registers of [$net getName] on $name from $source, up to [format %.2f $latest] ns"
    incr part
  }
}
estimate_parasitics -placement

# DIVIDER TAP
# The divider is clocked early, by BCR_DIVIDER_LEAD ahead of the latest
# register, so that it stays inside the skew window and clk_adc starts
# that much sooner. The mux's test input goes with it.
set latest [latest_arrival [clock_sinks [[$block findBTerm clk_core] getNet]]]
set source [early_tap clock_tap_divider $divider_pins [expr {$latest - $::env(BCR_DIVIDER_LEAD)}] 1]
global_connect

estimate_parasitics -placement
set divider_latest [latest_arrival [lrange $divider_pins 0 end-1]]
utl::info FLW 971 "divider tap from $source: divider clock at [format %.2f $divider_latest] ns, registers up to [format %.2f $latest] ns"

# The walk up the tree moves by whole levels of about 0.5 ns at ss, so the
# tap can land well ahead of its target and widen the skew window from
# below. Small clock buffers in front of the tap take up the difference.
set divider_target [expr {$latest - $::env(BCR_DIVIDER_LEAD)}]
set divider_tap [$block findInst clock_tap_divider]
set added 0
while {$divider_target - $divider_latest > 0.1 && $added < 4} {
  set tap_input [$divider_tap findITerm A]
  set upstream [$tap_input getNet]
  set name clock_delay_divider_$added
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] $name]
  lassign [$divider_tap getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set delay_net [odb::dbNet_create $block ${name}_net]
  $delay_net setSigType CLOCK
  [$delay findITerm A] connect $upstream
  $divider_tap setDoNotTouch 0
  $tap_input disconnect
  $tap_input connect $delay_net
  $divider_tap setDoNotTouch 1
  [$delay findITerm X] connect $delay_net
  global_connect
  estimate_parasitics -placement
  set divider_latest [latest_arrival [lrange $divider_pins 0 end-1]]
  incr added
}
for {set index 0} {$index < $added} {incr index} {
  set_dont_touch [get_cells clock_delay_divider_$index]
  set_dont_touch [get_nets clock_delay_divider_${index}_net]
}
utl::info FLW 975 "$added clock buffers ahead of the divider tap: divider clock at [format %.2f $divider_latest] ns against [format %.2f $divider_target] ns"

# The port budgets count from the mean clock arrival, which is known only
# once the tree stands, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(BCR_FLOW_SDC)

# REPAIR
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold

# SHIFT HOLD
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement
repair_timing_helper -hold

# LEGALIZE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
