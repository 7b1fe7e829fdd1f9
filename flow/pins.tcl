# Every signal pin goes to the position that the pin table gives: release
# 1.2's edge, layer and order, with the position scaled to this outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

set table [open $::env(BCR_PIN_TABLE)]
set placed 0
while {[gets $table line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] name edge layer position
  switch $edge {
    west  { set location [list $die_lx $position] }
    east  { set location [list $die_ux $position] }
    south { set location [list $position $die_ly] }
    north { set location [list $position $die_uy] }
    default { utl::error FLW 912 "pin $name has no edge" }
  }
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 913 "pin $name of the table is not a port of the block"
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  incr placed
}
close $table

if {$placed != [llength [get_ports *]]} {
  utl::error FLW 914 "$placed pins placed from the table, the block has [llength [get_ports *]] ports"
}
utl::info FLW 915 "$placed pins placed from $::env(BCR_PIN_TABLE)"
