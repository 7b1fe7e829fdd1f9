set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains [llength [get_ports {scan_in[*]}]]

set scan_enable [[$block findBTerm scan_en] getNet]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# CLOCK DOMAINS
# A flop's domain is where its clock comes from: a clock port or the clock
# mux. The trace goes back through buffers, inverters and clock gates.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set gate_clock [$driver findITerm GCLK]
    if {$gate_clock ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

proc drives_clock_mux {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {*adc_clock_mux*} [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[regexp {sdf[a-z]*n_} [[$inst getMaster] getName]]} {
    utl::error FLW 941 "[$inst getName] is clocked on the falling edge"
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    utl::error FLW 942 "no clock source found for [$inst getName]"
  }
  dict set flops $inst domain $domain
  dict set flops $inst centre [centre $inst]
  # A clock gate drives the flop's clock pin directly before the tree.
  set clock_driver NULL
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set clock_driver [$iterm getInst]
    }
  }
  dict set flops $inst gated [expr {$clock_driver ne "NULL" && [$clock_driver findITerm GCLK] ne "NULL"}]
}
set total [dict size $flops]
if {$total < $chains} {
  utl::error FLW 943 "$total scan flops for $chains chains"
}
dict for {inst info} $flops {
  dict incr domain_count [dict get $info domain]
}
dict for {domain count} $domain_count {
  utl::info FLW 944 "clock domain $domain: $count flops"
}

# CHAINS BY LOCATION
# The flops are cut into strips of equal count from west to east, one
# chain a strip, with lengths that differ by one flop at most.
set by_x [lsort -integer -index 1 [lmap inst [dict keys $flops] {
  list $inst [lindex [dict get $flops $inst centre] 0]
}]]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set members($chain) [lmap item [lrange $by_x $start [expr {$start + $length - 1}]] {lindex $item 0}]
  incr start $length
}

# Each chain runs north up the west half of its strip and back south down
# the east half, across bands of the strip in turn. The flops of one domain
# are kept together, so that a chain changes domain as seldom as it can.
set band [expr {round(25.0 * $dbu)}]
proc loop_order {insts flops band} {
  set xs [lmap inst $insts {lindex [dict get $flops $inst centre] 0}]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set keyed {}
  foreach inst $insts {
    lassign [dict get $flops $inst centre] x y
    set row [expr {$y / $band}]
    if {$x < $middle} {
      set leg 0
      set across [expr {$row % 2 ? -$x : $x}]
    } else {
      set leg 1
      set row [expr {-$row}]
      set across [expr {$row % 2 ? $x : -$x}]
    }
    lappend keyed [list $inst $leg $row $across]
  }
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

proc domain_rank {domain} {
  if {$domain eq "clk_core"} {
    return 0
  }
  return [expr {[[ord::get_db_block] findBTerm $domain] eq "NULL" ? 2 : 1}]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set ordered [loop_order $members($chain) $flops $band]
  set groups [dict create]
  foreach inst $ordered {
    dict lappend groups [dict get $flops $inst domain] $inst
  }

  # Every chain starts on clk_core flops, the clock that the scan inputs
  # are timed against, so no lock-up latch stands behind a scan_in port.
  # The register port's flops follow and the divided clock's come last.
  set domains [lsort -command {apply {{a b} {expr {[domain_rank $a] - [domain_rank $b]}}}} [dict keys $groups]]
  if {[lindex $domains 0] ne "clk_core"} {
    utl::error FLW 948 "chain $chain has no clk_core flop to start on"
  }

  # A synchronizer's first stage must reach only its second stage in the
  # function, so no domain's run within a chain ends on one: a lock-up
  # latch or the chain's output gate would follow it.
  # The chain's first flop is a port register of scan_in, which must come
  # within 300 ps of the mean clk_core arrival: it is taken from the band
  # trees, not from behind a clock gate, whose groups route up to 0.3 ns
  # later than estimated.
  set run [dict get $groups clk_core]
  set index [lsearch -exact [lmap inst $run {dict get $flops $inst gated}] 0]
  if {$index < 0} {
    utl::error FLW 949 "chain $chain has no ungated clk_core flop to start on"
  }
  dict set groups clk_core [linsert [lreplace $run $index $index] 0 [lindex $run $index]]

  set order($chain) {}
  foreach domain $domains {
    set run [dict get $groups $domain]
    set last [lindex $run end]
    if {[string match {*first_stage*} [$last getName]]} {
      for {set index [expr {[llength $run] - 2}]} {$index >= 0} {incr index -1} {
        set other [lindex $run $index]
        if {![string match {*first_stage*} [$other getName]]} {
          lset run end $other
          lset run $index $last
          break
        }
      }
      if {$index < 0} {
        utl::error FLW 945 "chain $chain: the $domain flops can only end on [$last getName]"
      }
    }
    lappend order($chain) {*}$run
  }
}

# STITCH
# Between flops of two clock domains the data passes a latch that is open
# while the launching clock is low, which gives the capturing flop half a
# shift period of hold margin whichever tree is later. The latch stands by
# the launching flop, on whose tree it is clocked.
set latches 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "# generated by flow/scan_stitch.tcl: chain, position, instance, clock domain"
for {set chain 0} {$chain < $chains} {incr chain} {
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous NULL
  set position 0
  foreach inst $order($chain) {
    set domain [dict get $flops $inst domain]

    if {$previous ne "NULL" && [dict get $flops $previous domain] ne $domain} {
      lassign [centre $previous] x y
      set latch [new_cell sky130_fd_sc_hd__dlxtn_1 "scan_lockup_${chain}_$latches" $x $y]
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set source [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $source
      puts $listing "$chain\t$position\t[$latch getName]\tlock-up latch on [dict get $flops $previous domain]"
      incr latches
    }
    [$inst findITerm SCD] connect $source
    puts $listing "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t$domain"
    incr position

    set source [[$inst findITerm Q] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $source
    }

    # The divider's output is also the divided clock. Its scan data leaves
    # through a buffer beside it, so that a long hop to the next flop never
    # loads the clock net and draws a repair buffer into the clock path.
    if {[drives_clock_mux $source]} {
      lassign [centre $inst] x y
      set tap [new_cell sky130_fd_sc_hd__buf_2 "scan_tap_$chain" $x $y]
      [$tap findITerm A] connect $source
      set source [odb::dbNet_create $block "scan_tap_${chain}_net"]
      [$tap findITerm X] connect $source
    }
    set previous $inst
  }

  # The chain's output is gated by scan_en, so that scan_out stays 0 in the
  # function, and leaves through a port buffer of its own. Whatever drove
  # the port before is cut off.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$port getName]]
    $port connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set driving 0
      foreach output [$driver getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr driving
        }
      }
      if {$driving == 0} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set gate [new_cell sky130_fd_sc_hd__and2_1 "scan_out_gate_$chain" [$pin xMin] [expr {[$core yMin] + 2 * $dbu}]]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gate_${chain}_net"]
  [$gate findITerm X] connect $gated
  set buffer [new_cell sky130_fd_sc_hd__buf_2 "scan_out_buffer_$chain" [$pin xMin] [expr {[$core yMin] + 2 * $dbu}]]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $port_net

  set hops [llength [lsort -unique [lmap inst $order($chain) {dict get $flops $inst domain}]]]
  puts $report "chain $chain: [llength $order($chain)] flops, [expr {$hops - 1}] lock-up latches, ends on [$inst getName]"
}
close $listing
utl::info FLW 946 "$chains chains over $total flops, $latches lock-up latches"

# SCAN ENABLE TREE
# Buffers and inverter pairs that placement put on the net are taken out
# first, so that the tree is built once from the pins it serves. A pin
# behind an odd number of inverters keeps one inverter of its own.
proc tree_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName] -> clock kind]} {
      set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[tree_loads $output [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

# Loads are gathered by location into leaf buffers, and those again into
# buffers above them, until one buffer is left for the port to drive.
proc buffer_level {loads fanout master level} {
  set block [ord::get_db_block]
  set band [expr {200 * [$block getDbUnitsPerMicron]}]
  set keyed [lmap iterm $loads {
    lassign [centre [$iterm getInst]] x y
    set row [expr {$y / $band}]
    list $iterm $row [expr {($row % 2 ? -1 : 1) * $x}]
  }]
  set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  set inputs {}
  set count 0
  for {set start 0} {$start < [llength $keyed]} {incr start $fanout} {
    set group [lmap item [lrange $keyed $start [expr {$start + $fanout - 1}]] {lindex $item 0}]
    set xs [lmap iterm $group {lindex [centre [$iterm getInst]] 0}]
    set ys [lmap iterm $group {lindex [centre [$iterm getInst]] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set name "scan_enable_${level}_$count"
    set buffer [new_cell $master $name $x $y]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    lappend inputs [$buffer findITerm A]
    incr count
  }
  return $inputs
}

# Above the leaves a buffer drives at most four others. With six on a
# buf_8, one net spread over 1.2 by 0.5 mm round the south banks, and its
# far leaf's input slewed 1.59 ns at ss, over the limit of 1.5 ns.
proc build_tree {root loads prefix} {
  set level 0
  set loads [buffer_level $loads 24 sky130_fd_sc_hd__buf_4 ${prefix}0]
  while {[llength $loads] > 1} {
    incr level
    set loads [buffer_level $loads 4 sky130_fd_sc_hd__buf_16 $prefix$level]
  }
  [lindex $loads 0] connect $root
  return [expr {$level + 1}]
}

set true_loads {}
set inverted_loads {}
foreach load [tree_loads $scan_enable 0] {
  lassign $load iterm inverted
  $iterm disconnect
  if {$inverted} {
    lappend inverted_loads $iterm
  } else {
    lappend true_loads $iterm
  }
}
utl::info FLW 947 "scan_en drives [llength $true_loads] pins and [llength $inverted_loads] inverted"
set levels [build_tree $scan_enable $true_loads ""]
if {[llength $inverted_loads] > 0} {
  lassign [centre [[lindex $inverted_loads 0] getInst]] x y
  set inverter [new_cell sky130_fd_sc_hd__inv_4 scan_enable_inverter $x $y]
  [$inverter findITerm A] connect $scan_enable
  set inverted_net [odb::dbNet_create $block scan_enable_inverted]
  [$inverter findITerm Y] connect $inverted_net
  build_tree $inverted_net $inverted_loads inverted_
}
puts $report "scan_en tree: $levels levels"
close $report

# PORT BUFFERS
# Placement buffers no input under case analysis, so the scan inputs and
# test_mode get their port buffer here, beside the pin.
proc port_buffer {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
  set name "[string trim [regsub -all {\W+} $port_name _] _]_port_buffer"
  set buffer [new_cell sky130_fd_sc_hd__buf_2 $name $x $y]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
}

for {set chain 0} {$chain < $chains} {incr chain} {
  port_buffer "scan_in\[$chain\]"
}
port_buffer test_mode

# Repair would take out buffers on nets that case analysis holds constant,
# so the scan cells are kept as built.
set_dont_touch [get_cells {scan_enable_* scan_out_gate_* scan_out_buffer_* *_port_buffer}]

global_connect
