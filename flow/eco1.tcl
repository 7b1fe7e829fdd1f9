source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO1_INPUT)] [file tail $::env(ECO1_INPUT_SDC)]
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(ECO1_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join $::env(ECO1_FLOW_DIR) pre_grt.tcl]

# CONNECTIONS AS THEY STAND
# Every net whose pins differ at the end is routed again.
proc connections {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
set connections_before [connections]

# Cells with a signal pin, which the figures count: taps, fill and decaps
# aside.
proc logic_cells {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set found [$inst getName] [[$inst getMaster] getName]
        break
      }
    }
  }
  return $found
}
set instances_before [logic_cells]

# Fill and filler cells come out, and go back after routing.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
remove_fillers
set release_cells [dict create]
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] 1
}
global_route -start_incremental

# EDIT LIST
# scripts/eco_cones.py writes the edits as calls of the procedures below.
# A source names where a new pin's net comes from: a new net, the net on a
# pin of the database, an input port or a constant.
set new_cells {}
set new_nets [dict create]
set lost_loads {}
set shared {}
set tie_count 0

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1001 "no instance $name in the database"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1002 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# A new net is made on first use. A name that the release already has
# stops the stage, so that no new pin lands on an old net by name.
proc net_named {name} {
  set block [ord::get_db_block]
  if {![dict exists $::new_nets $name]} {
    if {[$block findNet $name] ne "NULL"} {
      utl::error FLW 1009 "net $name is already in the database"
    }
    dict set ::new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $::new_nets $name]
}

# A register keeps its netlist name, with the brackets escaped as the
# release's own registers have them, or the DEF and the parasitics name its
# pins apart from the rest of its bus.
proc eco_cell {name master_name} {
  set block [ord::get_db_block]
  if {![string match {*\\\[*} $name]} {
    set name [string map {\[ \\\[ \] \\\]} $name]
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 1003 "instance $name is already in the database"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1004 "no cell $master_name"
  }
  lappend ::new_cells [odb::dbInst_create $block $master $name]
}

# An input port is read behind its port buffer where it has one, so that
# the port keeps a single load. A constant gets a tie cell of its own.
proc source_net {source} {
  lassign $source kind first second
  switch $kind {
    net {
      return [net_named $first]
    }
    pin {
      set iterm [pin_of [instance $first] $second]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [net_named "$first/$second"]
      }
      return [$iterm getNet]
    }
    port {
      set bterm [[ord::get_db_block] findBTerm $first]
      if {$bterm eq "NULL"} {
        utl::error FLW 1005 "no port $first"
      }
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match *__buf_* [[$buffer getMaster] getName]]} {
          return [[pin_of $buffer X] getNet]
        }
      }
      return $net
    }
    tie {
      set name "eco1_tie$::tie_count"
      incr ::tie_count
      eco_cell $name sky130_fd_sc_hd__conb_1
      set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
      [pin_of [instance $name] [expr {$first ? "HI" : "LO"}]] connect $net
      return $net
    }
  }
  utl::error FLW 1006 "unknown source $source"
}

proc eco_connect {name pin source} {
  set iterm [pin_of [instance $name] $pin]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 1007 "$name/$pin is already connected"
  }
  $iterm connect [source_net $source]
}

proc eco_endpoint {name pin source} {
  set iterm [pin_of [instance $name] $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::lost_loads $old
  }
  $iterm connect [source_net $source]
}

proc eco_output {port source} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set driver NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match *__buf_* [[$driver getMaster] getName]]} {
    utl::error FLW 1008 "output $port has no port buffer"
  }
  eco_endpoint [$driver getName] A $source
}

proc eco_share {name pin peers} {
  lappend ::shared [list $name $pin $peers]
}

# A removed register leaves its scan chain: whatever took its scan data
# (the next flop's SCD, a lock-up latch or a chain's output gate) takes
# the data that it was given instead.
proc eco_remove {name} {
  set inst [instance $name]
  set scan_in [[pin_of $inst SCD] getNet]
  set output [[pin_of $inst Q] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" || ([$iterm isInputSignal] && [string match scan_* [$load getName]])} {
        $iterm disconnect
        $iterm connect $scan_in
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ::lost_loads [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr ::removed_registers
}

set removed_registers 0
source $::env(ECO1_EDITS)
utl::info FLW 1010 "edit list: [llength $new_cells] cells new, $removed_registers registers removed"

# SWEEP
# Gates left without loads go, and then the gates before them, but never
# registers, latches, clock gates, macros, physical cells, cells held by
# dont_touch (the clock tree and scan cells) or cells on a port or clock net.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc sweepable {inst} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK CLK_N GATE GATE_N GCLK}} {
      return 0
    }
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0)} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [loads $net] > 0} {
      return 0
    }
  }
  return 1
}

# The list holds names, since a net may go before its turn comes.
set swept 0
set swept_names {}
set worklist [lmap net $lost_loads {$net getName}]
while {[llength $worklist]} {
  set net [$block findNet [lindex $worklist end]]
  set worklist [lrange $worklist 0 end-1]
  if {$net eq "NULL" || [loads $net] > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![sweepable $driver]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$iterm isInputSignal] && ![$other isSpecial]} {
      lappend worklist [$other getName]
    }
  }
  set outputs [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  lappend swept_names [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  incr swept
}
utl::info FLW 1011 "$swept gates swept"

# The swept cells by name, for the frozen table of the ECO's sign-off
# configuration.
set swept_file [open $::env(ECO1_SWEPT) w]
puts $swept_file [join [lsort $swept_names] "\n"]
close $swept_file

# Every net that is read must still be driven.
foreach net [$block getNets] {
  if {[$net isSpecial] || [loads $net] == 0} {
    continue
  }
  set driven [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr driven
    }
  }
  if {$driven != 1} {
    utl::error FLW 1012 "net [$net getName] has $driven drivers after the edits"
  }
}

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of what it connects to: the driver of
# each input and the loads of each output. Repeated, this settles a cone
# between its leaves and its register.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Neighbours are {placed X Y} or {new INST}.
proc neighbours {inst new_cells} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || !([$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal])} {
        continue
      }
      if {[dict exists $new_cells $other_inst]} {
        lappend found [list new $other_inst]
      } else {
        lappend found [list placed {*}[centre $other_inst]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend found [list placed [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  return $found
}

set new_set [dict create]
foreach inst $new_cells {
  dict set new_set $inst {}
}
foreach inst $new_cells {
  dict set new_set $inst [neighbours $inst $new_set]
}
set estimate [dict create]
set core [$block getCoreArea]
for {set round 0} {$round < 200} {incr round} {
  set next [dict create]
  dict for {inst others} $new_set {
    set xs {}
    set ys {}
    foreach other $others {
      if {[lindex $other 0] eq "placed"} {
        lappend xs [lindex $other 1]
        lappend ys [lindex $other 2]
      } elseif {[dict exists $estimate [lindex $other 1]]} {
        lassign [dict get $estimate [lindex $other 1]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set next $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  set estimate $next
  if {$round >= 40 && [dict size $estimate] == [dict size $new_set]} {
    break
  }
}
if {[dict size $estimate] != [dict size $new_set]} {
  utl::error FLW 1013 "[expr {[dict size $new_set] - [dict size $estimate]}] new cells connect to nothing placed"
}
dict for {inst place} $estimate {
  lassign $place x y
  set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CLOCKS AND RESETS OF NEW REGISTERS
# From the nearest unchanged register with the same clock or reset, so
# that a new flop hangs on a leaf of the tree beside it.
foreach item $shared {
  lassign $item name pin peers
  set inst [instance $name]
  lassign [centre $inst] x y
  set best ""
  foreach peer $peers {
    lassign [centre [instance $peer]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  set net [[pin_of [instance $best] $pin] getNet]
  [pin_of $inst $pin] connect $net
  utl::info FLW 1014 "$name/$pin on [$net getName], as $best"
}
set new_registers [llength [lsort -unique [lmap item $shared {lindex $item 0}]]]
utl::info FLW 1015 "$new_registers new flip-flops stay out of the scan chains, whose order and length are kept"

# FROZEN CELLS
# While cells are placed and repaired, the cells of release 1.1 are locked,
# so that only new cells move, and held by dont_touch, so that repair
# neither removes nor rebuilds them.
proc freeze {} {
  set ::frozen {}
  set ::held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::release_cells [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::frozen $inst
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::held $inst
    }
  }
}

proc thaw {} {
  foreach inst $::frozen {
    $inst setPlacementStatus PLACED
  }
  foreach inst $::held {
    $inst setDoNotTouch 0
  }
}

# The release's antenna repair left a diode and a load buffer against tie
# cells of bank C0, which the padding check refuses although the release
# passed DRC. The check therefore runs without the tie cells' padding.
proc legalize {} {
  detailed_placement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

proc cells {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $found
}

# A net loses its wires where its pins changed, or where a cell on it is
# new, resized or moved, and the router takes it again from the
# incremental global route.
proc reroute {connections_before cells_before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set changed [[$iterm getNet] getName] 1
        }
      }
    }
  }
  dict for {name pins} [connections] {
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco1_drc.rpt -verbose 1

  # Rerouted nets can break the ratios again, so repair and route repeat,
  # three times at most.
  for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas -report_file $::env(REPORTS_DIR)/7_eco1_antennas.log] == 0} {
      break
    }
    if {[repair_antennas -ratio_margin 30]} {
      detailed_route -output_drc $::env(REPORTS_DIR)/7_eco1_drc.rpt -verbose 1
    }
  }
  return [dict keys $changed]
}

proc read_parasitics {} {
  set spef [file rootname $::env(ECO1_OUTPUT)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Every release cell goes back to its place and orientation, since sizing
# a turned cell shifts it and repair may legalize. A resized one keeps its
# new size where that fits beside the other cells of the release, and
# elsewhere, or where it would leave its row, gets its old size back.
proc keep_places {cells_before} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::release_cells $name] && [dict exists $cells_before $name]} {
      lassign [dict get $cells_before $name] master location orient
      $inst setOrient $orient
      $inst setLocation {*}$location
    }
  }

  set rows [dict create]
  set blocks {}
  foreach inst [$block getInsts] {
    if {![dict exists $::release_cells [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set kept 0
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::release_cells $name] || ![dict exists $cells_before $name]} {
      continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {[[$inst getMaster] getName] eq $master} {
      continue
    }
    set box [$inst getBBox]
    set fits 0
    foreach span [dict get $row_spans [$box yMin]] {
      lassign $span left right
      if {$left <= [$box xMin] && [$box xMax] <= $right} {
        set fits 1
      }
    }
    foreach item [dict get $rows [$box yMin]] {
      lassign $item left right other
      if {$other ne $inst && $left < [$box xMax] && $right > [$box xMin]} {
        set fits 0
      }
    }
    foreach item $blocks {
      lassign $item left bottom right top
      if {$left < [$box xMax] && $right > [$box xMin] && $bottom < [$box yMax] && $top > [$box yMin]} {
        set fits 0
      }
    }
    if {$fits} {
      incr kept
    } else {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr reverted
    }
  }
  utl::info FLW 1021 "release cells resized in place: $kept, given their old size back: $reverted"
}

# Setup in the function first, then hold in both modes, as the flow
# repairs. New cells are remapped and sized with the release's cells held.
# A second setup repair may then size the release's cells too, but moves,
# removes and rebuilds nothing. With them held, the timing unit's error
# paths stayed 0.3 to 0.4 ns short once routed (run record of the ECO
# stage).
proc repair {} {
  set before [cells]
  repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_cell_moves -copy_registers off -verbose
  thaw
  repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves \
    -skip_placing_again -copy_registers off -verbose
  keep_places $before
  freeze
  if {![info exists ::modes_read]} {
    source [file join $::env(ECO1_FLOW_DIR) modes.tcl]
    set ::modes_read 1
  }
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# PLACEMENT AND REPAIR
# From the first places, timing-driven placement of the new cells among the
# locked ones took the worst setup miss before repair from 4.5 to 1.3 ns
# (run record of the ECO stage).
set cells_before [cells]
freeze
estimate_parasitics -placement
global_placement -incremental -timing_driven
legalize
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 1016 "before repair, function: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
global_route -start_incremental
repair
legalize
thaw
global_route -end_incremental
set rerouted [reroute $connections_before $cells_before]

# ROUTED REPAIR
# Where the extracted wires miss setup or hold, repair and routing run once
# more on them.
define_process_corner -ext_model_index 0 X
read_parasitics
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
utl::info FLW 1017 "routed, function and shift: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns"
if {$setup_slack < 0 || $hold_slack < 0} {
  set connections_routed [connections]
  set cells_routed [cells]
  freeze
  global_route -start_incremental
  repair
  legalize
  thaw
  global_route -end_incremental
  lappend rerouted {*}[reroute $connections_routed $cells_routed]
  read_parasitics
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/7_eco1_antennas.log]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

# FIGURES
set instances_after [logic_cells]
set added [llength [lmap name [dict keys $instances_after] {expr {[dict exists $instances_before $name] ? [continue] : $name}}]]
set removed [llength [lmap name [dict keys $instances_before] {expr {[dict exists $instances_after $name] ? [continue] : $name}}]]
set connections_after [connections]
set rerouted [lsort -unique [lmap name $rerouted {expr {[dict exists $connections_after $name] ? $name : [continue]}}]]
set new_nets [llength [lmap name $rerouted {expr {[dict exists $connections_before $name] ? [continue] : $name}}]]
set gone_nets [llength [lmap name [dict keys $connections_before] {expr {[dict exists $connections_after $name] ? [continue] : $name}}]]
utl::info FLW 1018 "after the round, function and shift: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
utl::info FLW 1019 "cells added $added, cells removed $removed ($swept swept, $removed_registers registers)"
utl::info FLW 1020 "nets rerouted [llength $rerouted] ($new_nets new), nets removed $gone_nets, antenna violations $antennas"
write_db $::env(ECO1_OUTPUT)
write_def [file rootname $::env(ECO1_OUTPUT)].def
puts "eco1 done: $added cells added, $removed removed, [llength $rerouted] nets rerouted"
