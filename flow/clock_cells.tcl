set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ADC CLOCK CELLS
# The divider register and the clock mux are fixed in the south channel
# above the ADC pins, so that clk_adc starts next to the ADC.
set cells {}
foreach inst [$block getInsts] {
  if {[string match {u_clocks.divider_count*} [$inst getName]]} {
    lappend cells $inst
  }
}
set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
set mux [$block findInst u_clocks.u_adc_clock_mux.u_mux]
if {[llength $cells] != 4 || $mux eq "NULL"} {
  utl::error FLW 961 "divider register or clock mux not found"
}

# The mux drives the clk_adc leaf buffers and the port's buffer directly.
# The largest mux2 is about 0.1 ns faster there than the instantiated size.
$mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
lappend cells $mux

set xs {}
foreach bterm [$block getBTerms] {
  if {[string match {adc_data*} [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]

# Rows under the ADC pins, south to north
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $centre && [$box xMax] >= $centre} {
    lappend rows [list $row [$box yMin]]
  }
}
set rows [lmap item [lsort -integer -index 1 $rows] {lindex $item 0}]

# Cells go two sites apart, centred on the pins, and step past the taps
# that already stand on the row.
proc place_on_row {row cells centre} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[$row getSite] getWidth]
  set spacing [expr {2 * $site_width}]
  set width [expr {-$spacing}]
  foreach inst $cells {
    set width [expr {$width + [[$inst getMaster] getWidth] + $spacing}]
  }
  set row_box [$row getBBox]
  set x [expr {[$row_box xMin] + round(($centre - $width / 2.0 - [$row_box xMin]) / $site_width) * $site_width}]
  set y [$row_box yMin]

  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] == $y && [$inst isFixed]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    foreach interval [lsort -integer -index 0 $taken] {
      lassign $interval lx ux
      if {$x < $ux + $site_width && $x + $cell_width + $site_width > $lx} {
        set x [expr {$ux + $site_width}]
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $cell_width + $spacing}]
  }
  utl::info FLW 962 "[llength $cells] cells fixed on the row at y = [expr {$y / double($dbu)}] um"
}

place_on_row [lindex $rows 2] $cells $centre

# ADC REGISTERS
# Every register on clk_adc is fixed in the rows above, so that the local
# tree behind the mux stays short and clk_adc meets its insertion limit.
set registers {}
foreach iterm [[[$mux findITerm X] getNet] getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $mux && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
set per_row 12
for {set start 0; set index 3} {$start < [llength $registers]} {incr start $per_row; incr index} {
  place_on_row [lindex $rows $index] [lrange $registers $start [expr {$start + $per_row - 1}]] $centre
}
utl::info FLW 963 "[llength $registers] clk_adc registers fixed by the ADC pins"

# ADC LEAF BUFFERS
# The registers are cut into three groups by position, each on one clkbuf_16
# fixed on the row above them and fed from the mux, so that clk_adc passes a
# single buffer level after the mux. The tree builder leaves these nets alone.
set by_x [lsort -integer -index 1 [lmap inst $registers {list $inst [lindex [$inst getLocation] 0]}]]
set groups 3
set leaf_row [lindex $rows $index]
set adc_clock [[$mux findITerm X] getNet]
for {set group 0} {$group < $groups} {incr group} {
  set first [expr {$group * [llength $by_x] / $groups}]
  set last [expr {($group + 1) * [llength $by_x] / $groups - 1}]
  set members [lmap item [lrange $by_x $first $last] {lindex $item 0}]
  set xs [lmap inst $members {lindex [$inst getLocation] 0}]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] + [[[lindex $members 0] getMaster] getWidth]) / 2}]

  set name clock_adc_leaf_$group
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
  place_on_row $leaf_row [list $leaf] $middle
  [$leaf findITerm A] connect $adc_clock
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm X] connect $leaf_net
  foreach inst $members {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
  $leaf setDoNotTouch 1
  utl::info FLW 964 "$name clocks [llength $members] clk_adc registers"
}
