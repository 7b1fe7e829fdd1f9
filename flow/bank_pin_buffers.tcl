source [file join [file dirname [info script]] clock_cells.tcl]

# BANK PIN BUFFERS
# Each switching address and mask pin of a bank gets a buf_12 of its own at
# the end of the row nearest to the pin, so that the pin sees the slew that
# the specification's limit assumes (Budgets: bank pin slew): the cell's
# drive into the pin and a few microns of wire. A buf_6 beside it keeps the
# buf_12's input slew under the 0.15 ns that the limit assumes, since the
# address counters reach it with up to 0.5 ns. Both are fixed before global
# placement, which then places the logic round them, and timing repair may
# not resize or bypass them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set driver [[ord::get_db] findMaster sky130_fd_sc_hd__buf_12]
set predriver [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6]
set driver_width [$driver getWidth]
set pair_width [expr {$driver_width + [$predriver getWidth]}]
set height [$driver getHeight]
set reach [expr {round(20.0 * $dbu)}]

set pin_names {}
foreach bus {addr0 addr1} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pin_names "$bus\[$bit\]"
  }
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend pin_names "wmask0\[$bit\]"
}

proc constant_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return [expr {[$net getSigType] in {POWER GROUND}}]
}

# FIXED CELLS BY ROW
# Taps and the clock cells are fixed already, and each new pair joins them.
set rows [$block getRows]
set taken {}
proc take {lx ly ux uy} {
  upvar taken taken
  dict lappend taken $ly [list $lx $ux]
}
proc free {lx ly ux} {
  upvar taken taken
  if {[dict exists $taken $ly]} {
    foreach span [dict get $taken $ly] {
      if {$lx < [lindex $span 1] && $ux > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Best free place for a pair in rows whose span reaches the pin's side.
# The buf_12 takes the end nearer the pin.
proc place_pair {edge px py box} {
  upvar rows rows taken taken pair_width pair_width driver_width driver_width reach reach height height
  set best {}
  foreach row $rows {
    set rbox [$row getBBox]
    set ly [$rbox yMin]
    set site [[$row getSite] getWidth]
    switch $edge {
      west {
        if {[$rbox xMax] > [$box xMin] || [$rbox xMax] < [$box xMin] - $reach} continue
        if {abs($ly + $height / 2 - $py) > $reach} continue
        set starts {}
        for {set x [expr {[$rbox xMax] - $pair_width}]} {$x >= [$rbox xMin] && $x > [$rbox xMax] - $pair_width - $reach} {incr x -$site} {
          lappend starts [list $x [expr {$x + $pair_width - $driver_width}]]
        }
      }
      east {
        if {[$rbox xMin] < [$box xMax] || [$rbox xMin] > [$box xMax] + $reach} continue
        if {abs($ly + $height / 2 - $py) > $reach} continue
        set starts {}
        for {set x [$rbox xMin]} {$x + $pair_width <= [$rbox xMax] && $x < [$rbox xMin] + $reach} {incr x $site} {
          lappend starts [list $x $x]
        }
      }
      south - north {
        if {$edge eq "south" && ($ly + $height > [$box yMin] || $ly + $height < [$box yMin] - $reach)} continue
        if {$edge eq "north" && ($ly < [$box yMax] || $ly > [$box yMax] + $reach)} continue
        set starts {}
        set first [expr {[$rbox xMin] + (($px - [$rbox xMin]) / $site) * $site}]
        for {set offset 0} {$offset < $reach} {incr offset $site} {
          foreach x [list [expr {$first - $offset}] [expr {$first + $offset}]] {
            if {$x >= [$rbox xMin] && $x + $pair_width <= [$rbox xMax]} {
              lappend starts [list [expr {$x - $driver_width / 2}] [expr {$x - $driver_width / 2}]]
            }
          }
        }
      }
    }
    foreach start $starts {
      lassign $start lx driver_x
      if {$lx < [$rbox xMin] || $lx + $pair_width > [$rbox xMax] || ![free $lx $ly [expr {$lx + $pair_width}]]} continue
      set cost [expr {abs($driver_x + $driver_width / 2 - $px) + abs($ly + $height / 2 - $py)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $lx $driver_x $ly [$row getOrient]]
      }
      break
    }
  }
  return $best
}

# PAIRS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend banks $inst
  }
}
set added 0
set constant 0
set cells {}
set nets {}
foreach bank [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
  set box [$bank getBBox]
  foreach name $pin_names {
    set iterm [$bank findITerm $name]
    if {$iterm eq "NULL"} {
      utl::error FLW 991 "[$bank getName] has no pin $name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 992 "[$bank getName]/$name is not connected"
    }
    if {[constant_net $net]} {
      incr constant
      continue
    }
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      utl::error FLW 993 "[$bank getName]/$name has no shape"
    }

    set edges [list \
      west [expr {$px - [$box xMin]}] east [expr {[$box xMax] - $px}] \
      south [expr {$py - [$box yMin]}] north [expr {[$box yMax] - $py}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    set spot [place_pair $edge $px $py $box]
    if {$spot eq ""} {
      utl::error FLW 996 "no free row within 20 um of [$bank getName]/$name on its $edge edge"
    }
    lassign $spot cost lx driver_x ly orient
    take $lx $ly [expr {$lx + $pair_width}] [expr {$ly + $height}]
    set predriver_x [expr {$driver_x == $lx ? $lx + $driver_width : $lx}]

    incr added
    set buffer [odb::dbInst_create $block $driver "bank_pin_buffer_$added"]
    set feed [odb::dbInst_create $block $predriver "bank_pin_feed_$added"]
    foreach {inst x} [list $buffer $driver_x $feed $predriver_x] {
      $inst setOrient $orient
      $inst setLocation $x $ly
      $inst setPlacementStatus FIRM
    }
    set output [odb::dbNet_create $block "bank_pin_buffer_${added}_net"]
    set middle [odb::dbNet_create $block "bank_pin_feed_${added}_net"]
    $iterm disconnect
    [$feed findITerm A] connect $net
    [$feed findITerm X] connect $middle
    [$buffer findITerm A] connect $middle
    [$buffer findITerm X] connect $output
    $iterm connect $output
    lappend cells [$buffer getName] [$feed getName]
    lappend nets [$output getName] [$middle getName]
  }
}
if {$added == 0} {
  utl::error FLW 994 "no switching bank address or mask pin found"
}
# The new cells take the supplies by the design's global connections.
global_connect
set_dont_touch [get_cells $cells]
set_dont_touch [get_nets $nets]
utl::info FLW 995 "$added bank pin buffer pairs added, $constant constant pins left alone"
