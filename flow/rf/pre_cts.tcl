set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set core_middle_y [expr {($core_ly + $core_uy) / 2}]

# CLOCK CELLS
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set adc_mux [$block findInst u_clocks.u_adc_clock_mux.u_mux]
set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# The clock mux and the gates keep their cells, so that the constraints
# find the mux by its cell and no gate is cloned.
set_dont_touch [get_cells -hierarchical {u_clocks.u_adc_clock_mux.u_mux *clock_gate.u_gate}]

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# SINKS BY REGION
# Each register file's word gates form a region of their own, so that they
# take one tap from a branch of their own. The other sinks are cut into
# columns of equal count from west to east, and each column into a south
# and a north half.
set columns 6
set band {}
set regions {}
foreach iterm [$clock_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[regexp {^u_ec\.g_(coefficient|history)\\?\[(\d+)\\?\]\.u_bank\.u_register_file\.g_word} $name -> kind index]} {
    dict lappend regions file_${kind}_$index $iterm
    continue
  }
  lassign [pin_location $iterm] x y
  lappend band [list $iterm $x $y]
}
set band [lsort -real -index 1 $band]
for {set column 0} {$column < $columns} {incr column} {
  set first [expr {$column * [llength $band] / $columns}]
  set last [expr {($column + 1) * [llength $band] / $columns - 1}]
  set members [lsort -real -index 2 [lrange $band $first $last]]
  set half [expr {[llength $members] / 2}]
  dict set regions band_[expr {2 * $column}] [lmap item [lrange $members 0 [expr {$half - 1}]] {lindex $item 0}]
  dict set regions band_[expr {2 * $column + 1}] [lmap item [lrange $members $half end] {lindex $item 0}]
}
dict for {region sinks} $regions {
  utl::info FLW 953 "clock region $region: [llength $sinks] sinks"
}
foreach kind {coefficient history} count {6 3} {
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $regions file_${kind}_$index]} {
      utl::error FLW 955 "no word gates of the $kind register file $index on clk_core"
    }
  }
}

# TRUNK
# clk_core enters at the middle of the north edge and runs down to a hub at
# the centre of the core. The hub drives one branch buffer for each tap,
# and each branch carries the clock out to its tap.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root [clock_buffer clock_root sky130_fd_sc_hd__clkbuf_16 $pin_x [expr {$core_uy - 12}] $clock_net]
set hub [clock_buffer clock_hub sky130_fd_sc_hd__clkbuf_16 $pin_x $core_middle_y $root]

# The clock gates' taps hang on a trunk of their own, beside the root, once
# the tree stands (post-tree hook).
clock_buffer clock_gate_trunk sky130_fd_sc_hd__clkbuf_16 [expr {$pin_x + 12}] [expr {$core_uy - 12}] $clock_net

# TAPS
# Each tap buffer stands at the middle of its sinks. The branch buffers
# stand 16 um apart in a column through the hub, so that their wires leave
# it on different tracks, and the tree below each tap is left to the tree
# builder.
set tap_nets {}
set offset [expr {-[dict size $regions] / 2}]
dict for {region sinks} $regions {
  set xs [lmap iterm $sinks {lindex [pin_location $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [pin_location $iterm] 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  # A register file's words come a gate's delay after the other registers,
  # so the file's branch is fed by the root, ahead of the hub.
  set feed $hub
  if {[string match file_* $region]} {
    set feed $root
  }
  set branch [clock_buffer clock_branch_$region sky130_fd_sc_hd__clkbuf_16 \
    $pin_x [expr {$core_middle_y + 16 * $offset}] $feed]
  set tap [clock_buffer clock_tap_$region sky130_fd_sc_hd__clkbuf_16 $x $y $branch]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tap
    $inst setDoNotTouch $held
  }
  lappend tap_nets [$tap getName]
  incr offset
}
global_connect

# FORWARDED CLOCK
# The clk_adc port takes its own buffer on the mux output, beside the
# registers' leaf buffers, and no register shares it.
set adc_port_net [[$block findBTerm clk_adc] getNet]
set port_buffer NULL
foreach iterm [$adc_port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq "NULL" || [[$port_buffer findITerm A] getNet] ne [[$adc_mux findITerm X] getNet]} {
  utl::error FLW 954 "the clk_adc port has no buffer of its own on the clock mux"
}
$port_buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set_dont_touch [get_cells [$port_buffer getName]]

# LEAF TREES
# Trees are built below the taps, the gates and clk_reg's port, and nowhere
# above them. The clk_adc registers have their leaf buffers from placement.
set leaf_nets $tap_nets
foreach gate $gates {
  lappend leaf_nets [[[$gate findITerm GCLK] getNet] getName]
}
lappend leaf_nets [[[$block findBTerm clk_reg] getNet] getName]
clock_tree_synthesis -clk_nets $leaf_nets -max_skew $::env(BCR_CLOCK_SKEW) -sink_clustering_enable

# The stage clones clock inverters next to their registers after this
# hook, which would rebuild the leaves just made, so every cell of the
# clock network is held from here on.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential]} {
      lappend clock_cells [$inst getName]
    }
  }
}
set_dont_touch [get_cells $clock_cells]
