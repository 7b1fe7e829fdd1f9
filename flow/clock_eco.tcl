# The tree's aims are set on placement estimates, and once routed the
# groups on long taps came 0.1 to 0.3 ns later than estimated while short
# ones did not move, which widened clk_core's skew past its limit. Here
# every leaf driver whose registers all lie more than BCR_SKEW_AIM ahead of
# the latest clk_core register takes a delay cell in front of it, chosen on
# the parasitics at hand, so that its earliest register comes up to that
# floor and its latest stays behind the latest of all. The caller sets
# clock_eco_sdc, legalizes the new cells and routes them.
set block [ord::get_db_block]
set skew_aim $::env(BCR_SKEW_AIM)

# No leaf may come nearer the latest register than this, since the new
# cells' wires are not yet routed when a cell is chosen and a leaf brought
# to within 0.1 ns of the latest routed 0.2 ns later.
set skew_margin 0.2
set skew_masters {clkbuf_1 clkbuf_2 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}

# Skew is the tree's own figure, so the derates are taken off while the
# delays are chosen, and the constraints are read again after.
unset_timing_derate

proc clock_core_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      if {[get_full_name $clock] eq "clk_core"} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc sink_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc worst_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
}

proc skew_window {} {
  set arrivals [lmap pin [clock_core_sinks] {sink_arrival $pin}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Leaf drivers and their registers
set leaves [dict create]
foreach pin [clock_core_sinks] {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
}

lassign [skew_window] earliest latest
set floor [expr {$latest - $skew_aim}]
utl::info FLW 984 [format "clk_core registers from %.3f to %.3f ns, skew %.3f ns, floor %.3f ns" $earliest $latest [expr {$latest - $earliest}] $floor]

set skew_cells {}
dict for {leaf pins} $leaves {
  set arrivals [lmap pin $pins {sink_arrival $pin}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set slew [worst_slew $pins]
  if {$floor - $low < 0.03 || $latest - $high < $skew_margin} {
    continue
  }
  # The divider is clocked early on purpose.
  if {$leaf eq "clock_tap_divider"} {
    continue
  }
  set inst [$block findInst $leaf]
  set master [$inst getMaster]
  set input [expr {[string match *sdlclkp* [$master getName]] ? "CLK" : "A"}]
  set leaf_input [$inst findITerm $input]
  set upstream [$leaf_input getNet]
  if {$leaf_input eq "NULL" || $upstream eq "NULL"} {
    continue
  }

  set name clock_skew_delay_[llength $skew_cells]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1] $name]
  lassign [$inst getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set delay_net [odb::dbNet_create $block ${name}_net]
  $delay_net setSigType CLOCK
  set held [$upstream isDoNotTouch]
  set leaf_held [$inst isDoNotTouch]
  $upstream setDoNotTouch 0
  $inst setDoNotTouch 0
  [$delay findITerm A] connect $upstream
  [$delay findITerm X] connect $delay_net
  $leaf_input disconnect
  $leaf_input connect $delay_net

  # The master that brings the earliest register nearest the floor without
  # taking the latest past the latest of all. A slow delay cell also slows
  # the leaf's own edge, which took 50 registers past the clock slew limit
  # at tt, so the registers' slew may not grow.
  set best {}
  foreach candidate $skew_masters {
    $delay swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$candidate]
    set trial [lmap pin $pins {sink_arrival $pin}]
    set trial_low [tcl::mathfunc::min {*}$trial]
    set trial_high [tcl::mathfunc::max {*}$trial]
    if {$trial_high <= $latest - $skew_margin && [worst_slew $pins] <= $slew + 0.01 && ($best eq "" || abs($trial_low - $floor) < abs([lindex $best 1] - $floor))} {
      set best [list $candidate $trial_low]
    }
  }
  if {$best eq "" || [lindex $best 1] - $low < 0.03} {
    $leaf_input disconnect
    $leaf_input connect $upstream
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
  } else {
    $delay swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $best 0]]
    lappend skew_cells $delay
  }
  $upstream setDoNotTouch $held
  $inst setDoNotTouch $leaf_held
}
foreach delay $skew_cells {
  set_dont_touch [get_cells [$delay getName]]
}

lassign [skew_window] earliest latest
utl::info FLW 985 [format "%d delay cells on the tree: clk_core registers from %.3f to %.3f ns, skew %.3f ns before routing them" \
  [llength $skew_cells] $earliest $latest [expr {$latest - $earliest}]]
source $clock_eco_sdc
