set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# BANKS
# Coefficient banks C0-C5 and history banks H0-H2 are told apart by their
# instance names and numbered by the index in them.
proc bank_index {name} {
  if {![regexp {\[(\d+)\\?\]} $name -> index]} {
    utl::error FLW 901 "bank $name has no index in its name"
  }
  return $index
}

set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[string match -nocase {*coef*} $name]} {
    dict set banks C[bank_index $name] $inst
  } elseif {[string match -nocase {*hist*} $name]} {
    dict set banks H[bank_index $name] $inst
  } else {
    utl::error FLW 902 "macro $name is neither a coefficient nor a history bank"
  }
}
foreach label {C0 C1 C2 C3 C4 C5 H0 H1 H2} {
  if {![dict exists $banks $label]} {
    utl::error FLW 903 "bank $label not found"
  }
}
if {[dict size $banks] != 9} {
  utl::error FLW 904 "expected nine banks, found [dict size $banks]"
}

set master [[dict get $banks C0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

# ROWS OF BANKS
# South row C0 C1 H1 C4 C5 spans the core with equal gaps. The north row sits
# over it: H0 over the C0-C1 gap, C2 and C3 about the middle, H2 over the
# C4-C5 gap, so that every group's banks share one corner of the band.
# Where 60 um gaps don't fit, C0 and C5 keep 22 um of rows beside them and
# the gaps take the rest. The rows hold the pin buffers of the side pins that
# face the core's edges, a buf_12 and a buf_6 beside a tap.
set gap 60.0
set row_halo $::env(MACRO_ROWS_HALO_X)
set end_space [expr {($core_ux - $core_lx - 5 * $bank_width - 4 * $gap) / 2}]
if {$end_space - $row_halo < 14.0} {
  set end_space [expr {$row_halo + 22.0}]
  set gap [expr {floor(($core_ux - $core_lx - 5 * $bank_width - 2 * $end_space) / 4 * 100) / 100}]
}
if {$gap - 2 * $row_halo < 14.0} {
  utl::error FLW 905 "gaps of [format %.1f $gap] um between banks leave rows under 14 um"
}
utl::info FLW 907 "bank gaps [format %.1f $gap] um, end space [format %.1f $end_space] um"

set south_x {}
for {set column 0} {$column < 5} {incr column} {
  lappend south_x [expr {$core_lx + $end_space + $column * ($bank_width + $gap)}]
}
set middle [expr {($core_lx + $core_ux) / 2}]
set north_x [list \
  [expr {[lindex $south_x 1] - $gap / 2 - $bank_width / 2}] \
  [expr {$middle - $gap / 2 - $bank_width}] \
  [expr {$middle + $gap / 2}] \
  [expr {[lindex $south_x 4] - $gap / 2 - $bank_width / 2}]]

# OUTER CHANNELS
# The channels carry the write pins' wiring and the banks' address counters.
# Each top edge is put 0.8 um above a multiple of 6.9 um, a position at
# which these banks' pins route without overflow.
proc on_track {top} {
  return [expr {round(($top - 0.8) / 6.9) * 6.9 + 0.8}]
}
set channel 48.0
set south_top [on_track [expr {$core_ly + $channel + $bank_height}]]
set north_top [on_track [expr {$core_uy - $channel}]]
set south_y [expr {$south_top - $bank_height}]
set north_y [expr {$north_top - $bank_height}]

# PLACE
# North banks are mirrored so that their read edge (dout1, clk1) faces the
# band, and south banks keep R0 for the same reason.
proc put_bank {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu / $grid) * $grid}] [expr {round($y * $dbu / $grid) * $grid}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  utl::info FLW 906 "[$inst getName] at ($lx, $ly) $orient"
}

foreach label {C0 C1 H1 C4 C5} x $south_x {
  put_bank [dict get $banks $label] $x $south_y R0
}
foreach label {H0 C2 C3 H2} x $north_x {
  put_bank [dict get $banks $label] $x $north_y MX
}

# CHANNEL MOUTHS
# Soft blockages keep global placement out of the gaps between banks and a
# little beyond their ends, so that the write data that runs round each bank
# finds its tracks free there.
set mouth 20.0
proc soft_blockage {lx ly ux uy} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  $blockage setSoft
}

foreach row [list [list $south_x $south_y] [list $north_x $north_y]] {
  lassign $row columns bottom
  set ly [expr {max($core_ly, $bottom - $mouth)}]
  set uy [expr {min($core_uy, $bottom + $bank_height + $mouth)}]
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    soft_blockage [expr {$left + $bank_width}] $ly $right $uy
  }
}
