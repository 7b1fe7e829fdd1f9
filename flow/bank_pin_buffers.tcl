source [file join [file dirname [info script]] padding.tcl]

# BANK PIN BUFFERS
# Each switching address and mask pin of a bank gets a buf_12 of its own
# beside it, outside the bank's halo, so that the pin sees the slew that
# the specification's limit assumes (Budgets: bank pin slew): the cell's
# drive into the pin and a few microns of wire. Placement legalizes the
# buffers next to where they are put. Timing repair may not resize or
# bypass them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# The rows stop 6 um from a bank (the flow's macro row halo).
set halo [expr {round(7.0 * $dbu)}]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_12]
set width [$master getWidth]
set height [$master getHeight]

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

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend banks $inst
  }
}
set added 0
set constant 0
set buffers {}
set buffer_nets {}
foreach bank [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
  set box [$bank getBBox]
  set index 0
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

    # Outside the edge that the pin lies on, across from the pin. A pin on an
    # edge that faces the core's boundary gets its buffer beyond the nearer
    # end of that edge.
    set edges [list \
      west [expr {$px - [$box xMin]}] east [expr {[$box xMax] - $px}] \
      south [expr {$py - [$box yMin]}] north [expr {[$box yMax] - $py}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    set x [expr {$px - $width / 2}]
    set y [expr {$py - $height / 2}]
    switch $edge {
      west  { set x [expr {[$box xMin] - $halo - $width}] }
      east  { set x [expr {[$box xMax] + $halo}] }
      south { set y [expr {[$box yMin] - $halo - $height}] }
      north { set y [expr {[$box yMax] + $halo}] }
    }
    if {$x < [$core xMin] || $x + $width > [$core xMax]} {
      set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      if {$py - [$box yMin] < [$box yMax] - $py} {
        set y [expr {[$box yMin] - $halo - $height}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
    }

    set buffer [odb::dbInst_create $block $master "bank_pin_buffer_[incr added]"]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "bank_pin_buffer_${added}_net"]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $iterm connect $output
    lappend buffers [$buffer getName]
    lappend buffer_nets [$output getName]
  }
}
if {$added == 0} {
  utl::error FLW 994 "no switching bank address or mask pin found"
}
# The new cells take the supplies by the design's global connections.
global_connect
set_dont_touch [get_cells $buffers]
set_dont_touch [get_nets $buffer_nets]
utl::info FLW 995 "$added bank pin buffers added, $constant constant pins left alone"
