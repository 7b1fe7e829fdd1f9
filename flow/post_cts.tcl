# EARLY TAPS
# A pin that must see the clock early is taken off its leaf and hung on a
# buffer of its own, fed from the tree where the clock arrives before the
# target. The walk goes up from the leaf to the last driver whose output,
# with 0.45 ns for the tap, still comes ahead of the target. That is more
# than most taps take, so a tap lands early, and the delay lines below
# bring it to the target. Only nets of the leaf's own polarity qualify:
# the tree is built of inverters.

# A pin behind an odd number of inverters sees the rising edge as a fall.
proc clock_arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc early_tap {name pins target {among_pins 0} {master sky130_fd_sc_hd__clkbuf_8} {from NULL}} {
  set block [ord::get_db_block]
  set tap_delay 0.45
  set net [[lindex $pins 0] getNet]
  set source $net
  set anchor [[lindex $pins 0] getInst]
  set inverted 0
  # A tap may be given its source net, and then stands by that net's driver.
  if {$from ne "NULL"} {
    set source $from
    foreach iterm [$from getITerms] {
      if {[$iterm isOutputSignal]} {
        set anchor [$iterm getInst]
      }
    }
  }
  while {$from eq "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    # The port's own net comes ahead of the root buffer by the root's delay.
    # A tap that the root's output is too late for takes the port's net,
    # beside the root. Gates whose own trees lie below them need that.
    if {$driver eq "NULL"} {
      if {!$inverted && [llength [$net getBTerms]] > 0} {
        set source $net
      }
      break
    }
    # A delay line's cells are sized for their delay, not for a tap's wire,
    # so the walk passes them. A divider tap on a clkbuf_2 of the line made
    # that band and the divider 0.4 ns later once routed.
    set inst [$driver getInst]
    if {!$inverted && ![string match clock_delay_* [$inst getName]]} {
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
  set source_held [$source isDoNotTouch]
  $source setDoNotTouch 0
  [$tap findITerm A] connect $source
  $source setDoNotTouch $source_held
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

# CLOCK WIRES
# Extraction gives the tree's long met3 wires about 0.15 fF/um at ss, where
# the platform estimates met3 at 0.21. The clock nets are estimated by
# their layers, so met3 takes the extracted capacitance here and keeps the
# platform's resistance. Otherwise the long branches look 0.1 ns slower
# than they route, against the short ones, and the balance below is set
# wrong by that much.
set_layer_rc -layer met3 -capacitance 1.5e-4 -resistance 1.567e-4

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

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [latest_arrival [list $iterm]]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Clock pins that a tap serves itself: the walk stops at other taps and
# their delay buffers, and goes on through a clock gate to its registers.
proc tree_sinks {net {through_gates 1}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[string match clock_tap_* [$inst getName]] || [string match clock_delay_* [$inst getName]]} {
      continue
    } elseif {[string match *sdlclkp* [$master getName]]} {
      if {$through_gates} {
        lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
      }
    } elseif {![$master isSequential] && ![$master isBlock] && [llength $inputs] == 1} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet] $through_gates]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc group_sinks {tap {through_gates 1}} {
  return [tree_sinks [[$tap findITerm X] getNet] $through_gates]
}

# DELAY LINES
# A group that comes early gets clock buffers or clock delay cells in front
# of its tap. The gap is shared evenly among as many cells as it needs, at
# about 0.28 ns each at ss, and each cell takes the master that comes
# nearest its share. No cell may take the group past the target, since a
# late group widens the skew window and moves the divider and clk_adc
# later, while an early one stays above the divider.
proc delay_tap {tap pins target} {
  set block [ord::get_db_block]
  set tolerance $::env(BCR_TAP_TOLERANCE)
  set masters {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkdlybuf4s15_1 clkdlybuf4s18_1}
  set prefix [string map {clock_tap_ clock_delay_} [$tap getName]]
  set added 0
  set mean [mean_arrival $pins]
  while {$target - $mean > $tolerance && $added < 4} {
    set cells [expr {max(1, round(($target - $mean) / 0.28))}]
    set aim [expr {$mean + ($target - $mean) / $cells}]
    set tap_input [$tap findITerm A]
    set upstream [$tap_input getNet]
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set name ${prefix}_$index
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1] $name]
    lassign [$tap getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block ${name}_net]
    $delay_net setSigType CLOCK
    set upstream_held [$upstream isDoNotTouch]
    $upstream setDoNotTouch 0
    [$delay findITerm A] connect $upstream
    [$delay findITerm X] connect $delay_net
    set held [$tap isDoNotTouch]
    $tap setDoNotTouch 0
    $tap_input disconnect
    $tap_input connect $delay_net
    global_connect

    set best {}
    foreach master $masters {
      $delay swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
      estimate_parasitics -placement
      set trial [mean_arrival $pins]
      if {$trial - $target <= $tolerance && ($best eq "" || abs($trial - $aim) < abs([lindex $best 1] - $aim))} {
        set best [list $master $trial]
      }
    }
    if {$best eq ""} {
      $tap_input disconnect
      $tap_input connect $upstream
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      $tap setDoNotTouch $held
      $upstream setDoNotTouch $upstream_held
      estimate_parasitics -placement
      break
    }
    $delay swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $best 0]]
    $tap setDoNotTouch $held
    $upstream setDoNotTouch $upstream_held
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets ${name}_net]
    set mean [lindex $best 1]
    incr added
  }
  estimate_parasitics -placement
  return [list $added [mean_arrival $pins]]
}

# TARGET
# The band columns hold most of the registers and can only be delayed, so
# the latest column's mean, gated registers aside, is the target for every
# group.
proc column_target {} {
  set target 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_tap_band_* [$inst getName]]} {
      set target [expr {max($target, [mean_arrival [group_sinks $inst 0]])}]
    }
  }
  return $target
}

estimate_parasitics -placement
set target [column_target]
utl::info FLW 976 "clock target [format %.2f $target] ns, the latest band column's mean"

# GATES
# Registers behind a clock gate come later than the rest by the gate's own
# delay, which the tree builder does not take out, so a late gate is fed
# from further up the tree and its tap delayed to the target below. The
# taps hang on a trunk of their own beside the root, on the port's net.
# On the root's and the hub's nets their load moved every band column
# 0.15 to 0.23 ns later. A tap stands by the trunk, up to 1.5 mm from its
# gate, so it takes a clkbuf_16. A clkbuf_8 there gave the gate a slew of
# 0.44 ns at ss once routed, and the gated registers came 0.15 ns later
# than estimated.
set gate_trunk [[$block findInst clock_gate_trunk] findITerm X]
set gate_trunk_net [$gate_trunk getNet]
foreach gate $gates {
  # A register file's word gates keep the tap of their own file.
  if {[string match {*u_register_file.g_word*} [$gate getName]]} {
    continue
  }
  set gated_mean [mean_arrival [clock_sinks [[$gate findITerm GCLK] getNet]]]
  if {$gated_mean - $target < $::env(BCR_TAP_TOLERANCE)} {
    continue
  }
  set gate_clock [$gate findITerm CLK]
  set arrival [latest_arrival [list $gate_clock]]
  set name clock_tap_[string map {\\ {} . _ [ _ ] _} [regsub {\.u_gate$} [$gate getName] {}]]
  set source [early_tap $name [list $gate_clock] [expr {$arrival - ($gated_mean - $target) - 0.2}] 0 sky130_fd_sc_hd__clkbuf_16 $gate_trunk_net]
  utl::info FLW 972 "[$gate getName] on $name from $source, its registers at [format %.2f $gated_mean] ns on average"
}

# LATE PINS
# The banks' clock pins come late by their own load, and the outer
# channels hold few registers along long wires. Each late bank pin, and
# each late channel register in groups no wider than 150 um, takes a tap
# of its own further up the tree. A bank tap stands by its source in the
# channel and drives the wire round to the bank's far edge, up to 130 fF,
# so it takes a clkbuf_16. Two rounds are made, since the delays of the
# first can make a pin late that was not.
set bank_pins {}
foreach iterm [clock_sinks [[$block findBTerm clk_core] getNet]] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend bank_pins $iterm
  }
}
# WEAK LEAVES
# The tree builder drives a channel's few registers, hundreds of microns
# apart, with inverters as small as inv_4, whose routed delay runs far past
# the placement estimate. Every cell below the channel taps takes at least
# the strength of a clkinv_8 or clkbuf_8.
proc strengthen_leaves {net} {
  set db [ord::get_db]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {__(clk)?(inv|buf)_([0-9]+)$} [[$inst getMaster] getName] all clock kind size] && $size < 8} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster sky130_fd_sc_hd__clk${kind}_8]
      $inst setDoNotTouch $held
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        strengthen_leaves [$output getNet]
      }
    }
  }
}

foreach net [$block getNets] {
  if {[regexp {^clock_tap_(north|south)_(west|middle|east)_net$} [$net getName]]} {
    strengthen_leaves $net
  }
}
estimate_parasitics -placement

set bank_index 0
set group_index 0
set target [column_target]
utl::info FLW 976 "clock target [format %.2f $target] ns once the gates have their taps"
for {set round 0} {$round < 2} {incr round} {
  foreach iterm $bank_pins {
    set arrival [latest_arrival [list $iterm]]
    if {$arrival - $target < 0.1} {
      continue
    }
    # A pin that took a tap of its own in the first round keeps it, since
    # that tap's net is held.
    if {[string match clock_tap_bank_* [[$iterm getNet] getName]]} {
      utl::info FLW 978 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] keeps [[$iterm getNet] getName], at [format %.2f $arrival] ns"
      continue
    }
    set name clock_tap_bank_$bank_index
    set source [early_tap $name [list $iterm] $target 0 sky130_fd_sc_hd__clkbuf_16]
    utl::info FLW 973 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name from $source, at [format %.2f $arrival] ns"
    incr bank_index
  }

  foreach net [$block getNets] {
    if {![regexp {^clock_tap_(north|south)_(west|middle|east)_net$} [$net getName]]} {
      continue
    }
    set sinks [lmap iterm [clock_sinks $net] {
      expr {[[[$iterm getInst] getMaster] isBlock] || $iterm in $divider_pins ? [continue] : $iterm}
    }]
    set sinks [lmap iterm $sinks {expr {[latest_arrival [list $iterm]] - $target < 0.1 ? [continue] : $iterm}}]
    if {[llength $sinks] == 0} {
      continue
    }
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
    foreach group $groups {
      set name [$net getName]_early_$group_index
      set source [early_tap $name $group $target 1]
      utl::info FLW 974 "[llength $group] registers of [$net getName] on $name from $source, up to [format %.2f [latest_arrival $group]] ns"
      incr group_index
    }
  }
  estimate_parasitics -placement

  # BALANCE
  # Every tap whose group comes early is delayed to the target. A tap that
  # feeds other taps keeps its timing, since they were set from it.
  foreach tap [$block getInsts] {
    set name [$tap getName]
    if {![string match clock_tap_* $name] || $name eq "clock_tap_divider"} {
      continue
    }
    set feeds_taps 0
    foreach iterm [[[$tap findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clock_tap_* [[$iterm getInst] getName]]} {
        set feeds_taps 1
      }
    }
    set pins [group_sinks $tap]
    if {$feeds_taps || [llength $pins] == 0} {
      continue
    }
    # A channel group of a few registers spread over hundreds of microns
    # routes up to 0.25 ns later than placement estimates it (thin leaf
    # drivers on long met1 and met2 wires), so it is aimed that much early.
    # A gate's group routed 0.02 to 0.43 ns later than estimated, 0.19 ns
    # on the mean, since its tap drives up to 1.6 mm of wire from the gate
    # trunk and the gate's delay follows the slew at its clock pin, so it
    # is aimed 0.2 ns early. BCR_GATE_AIM and BCR_FILE_AIM set these aims
    # for a smaller outline and for the register files' taps.
    set aim $target
    if {[llength $pins] < 50} {
      set aim [expr {$target - 0.15}]
    } elseif {[string match *clock_gate $name]} {
      set aim [expr {$target - ([info exists ::env(BCR_GATE_AIM)] ? $::env(BCR_GATE_AIM) : 0.2)}]
    } elseif {[string match clock_tap_file_* $name]} {
      set aim [expr {$target - ([info exists ::env(BCR_FILE_AIM)] ? $::env(BCR_FILE_AIM) : 0.0)}]
    }
    set before [mean_arrival $pins]
    lassign [delay_tap $tap $pins $aim] added after
    if {$added > 0} {
      utl::info FLW 977 "$name: $added clock buffers, [llength $pins] pins from [format %.3f $before] to [format %.3f $after] ns on average"
    }
  }
}

# DIVIDER TAP
# The divider is clocked early, by BCR_DIVIDER_LEAD ahead of the latest
# register, so that it stays inside the skew window and clk_adc starts
# that much sooner. The mux's test input goes with it.
set registers [clock_sinks [[$block findBTerm clk_core] getNet]]
foreach gate $gates {
  lappend registers {*}[clock_sinks [[$gate findITerm GCLK] getNet]]
}
set latest [latest_arrival $registers]
set divider_target [expr {$latest - $::env(BCR_DIVIDER_LEAD)}]
set source [early_tap clock_tap_divider $divider_pins $divider_target 1]
global_connect
estimate_parasitics -placement
set divider_registers [lrange $divider_pins 0 end-1]
utl::info FLW 971 "divider tap from $source: divider clock at [format %.2f [latest_arrival $divider_registers]] ns, registers up to [format %.2f $latest] ns"

# The walk up the tree moves by whole levels of about 0.5 ns at ss, so the
# tap can land well ahead of its target and widen the skew window from
# below. Clock buffers in front of the tap take up the difference.
lassign [delay_tap [$block findInst clock_tap_divider] $divider_registers $divider_target] added divider_latest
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
