# The grid is fed only at the two ends of each met5 strap, where the chip's
# grid joins the block, so the strap-long pins that the grid was given are
# cut back to a short piece at the west and east edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set feed_length [expr {round(5.0 * $dbu)}]

foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  set feeds 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} {
        continue
      }
      foreach {lx ux} [list [$wire xMin] [expr {[$wire xMin] + $feed_length}] \
                            [expr {[$wire xMax] - $feed_length}] [$wire xMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] $lx [$wire yMin] $ux [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr feeds
      }
    }
  }
  if {$feeds == 0} {
    utl::error FLW 931 "$name has no met5 strap that reaches the west and east edges"
  }
  utl::info FLW 932 "$name fed at $feeds strap ends"
}
