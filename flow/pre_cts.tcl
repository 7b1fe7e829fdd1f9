set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# BANDS
# The middle band lies between the two rows of banks, and the outer
# channels between the rows and the core's north and south edges.
set south_top $core_ly
set north_bottom $core_uy
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
    set north_top [expr {[$box yMax] / double($dbu)}]
  } else {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    set south_bottom [expr {[$box yMin] / double($dbu)}]
  }
}
set band_middle [expr {($south_top + $north_bottom) / 2}]
set south_channel [expr {($core_ly + $south_bottom) / 2 - 3}]
set north_channel [expr {($north_top + $core_uy) / 2 + 3}]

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
# Band sinks are cut into columns of equal count from west to east, and
# channel sinks into thirds of their channel.
set columns 6
set band {}
set regions {}
foreach iterm [$clock_net getITerms] {
  lassign [pin_location $iterm] x y
  set third [lindex {west middle east} [expr {min(2, int(3 * ($x - $core_lx) / ($core_ux - $core_lx)))}]]
  if {$y < $south_top} {
    dict lappend regions south_$third $iterm
  } elseif {$y > $north_bottom} {
    dict lappend regions north_$third $iterm
  } else {
    lappend band [list $iterm $x]
  }
}
set band [lsort -real -index 1 $band]
for {set column 0} {$column < $columns} {incr column} {
  set first [expr {$column * [llength $band] / $columns}]
  set last [expr {($column + 1) * [llength $band] / $columns - 1}]
  dict set regions band_$column [lmap item [lrange $band $first $last] {lindex $item 0}]
}
dict for {region sinks} $regions {
  utl::info FLW 953 "clock region $region: [llength $sinks] sinks"
}

# TRUNK
# clk_core enters between C2 and C3 and runs down to a hub at the centre
# of the band. The hub drives one branch buffer for each tap, and each
# branch carries the clock out to its tap.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root [clock_buffer clock_root sky130_fd_sc_hd__clkbuf_16 $pin_x [expr {$core_uy - 12}] $clock_net]
set hub [clock_buffer clock_hub sky130_fd_sc_hd__clkbuf_16 $pin_x $band_middle $root]

# The clock gates' taps hang on a trunk of their own, beside the root, once
# the tree stands (post-tree hook).
clock_buffer clock_gate_trunk sky130_fd_sc_hd__clkbuf_16 [expr {$pin_x + 12}] [expr {$core_uy - 12}] $clock_net

# TAPS
# Each tap buffer stands at the middle of its sinks, in its channel for
# the channel taps. The branch buffers stand 16 um apart in a column
# through the hub, so that their wires leave it on different tracks, and
# the tree below each tap is left to the tree builder.
set tap_nets {}
set offset [expr {-[dict size $regions] / 2}]
dict for {region sinks} $regions {
  set xs [lmap iterm $sinks {lindex [pin_location $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [pin_location $iterm] 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  switch -glob $region {
    south_* { set y $south_channel }
    north_* { set y $north_channel }
    default { set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}] }
  }
  set branch [clock_buffer clock_branch_$region sky130_fd_sc_hd__clkbuf_16 \
    $pin_x [expr {$band_middle + 16 * $offset}] $hub]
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
