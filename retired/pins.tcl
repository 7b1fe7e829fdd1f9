set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# BANK EDGES
set south_top 0.0
set north_bottom $die_uy
set north_columns {}
set south_columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set span [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  if {[$inst getOrient] eq "MX"} {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
    lappend north_columns $span
  } else {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    lappend south_columns $span
  }
}
proc gap_centres {columns} {
  set columns [lsort -real -index 0 $columns]
  set centres {}
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    lappend centres [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  }
  return $centres
}
set north_gaps [gap_centres $north_columns]
set south_gaps [gap_centres $south_columns]
set band_middle [expr {($south_top + $north_bottom) / 2}]

# Ports in bit order, centred on one point of an edge at the given pitch
proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched [get_ports $pattern]
    if {[llength $matched] == 0} {
      utl::error FLW 911 "no port matches $pattern"
    }
    set names {}
    foreach port $matched {
      lappend names [get_full_name $port]
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  return $ports
}

proc place_row {edge centre pitch patterns} {
  set ports [ports_of $patterns]
  set start [expr {$centre - $pitch * ([llength $ports] - 1) / 2.0}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach port $ports {
    switch $edge {
      west  { set layer met3; set location [list [expr {[$die xMin] / double($dbu)}] $start] }
      east  { set layer met3; set location [list [expr {[$die xMax] / double($dbu)}] $start] }
      south { set layer met2; set location [list $start [expr {[$die yMin] / double($dbu)}]] }
      north { set layer met2; set location [list $start [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

# WEST
place_row west $band_middle 4.0 {fwd_word[*] fwd_valid}

# EAST
place_row east $band_middle 4.0 {frm_data[*] frm_valid frm_ready frm_last frm_error trig_fsync}

# NORTH
# clk_core enters the middle gap, between C2 and C3, and the register port
# spreads over the three gaps of the north row.
set middle_gap [lindex $north_gaps 1]
place_row north $middle_gap 0 {clk_core}
place_row north [expr {$middle_gap - 6.9}] 4.6 {rst_core_n}
place_row north [expr {$middle_gap + 9.2}] 4.6 {clk_reg rst_reg_n}
place_row north [expr {$middle_gap - 40}] 2.3 {reg_addr[*] reg_we}
place_row north [expr {$middle_gap + 40}] 2.3 {reg_req reg_ack}
place_row north [lindex $north_gaps 0] 2.3 {reg_wdata[*]}
place_row north [lindex $north_gaps 2] 2.3 {reg_rdata[*]}

# SOUTH
# ADC pins by the gap west of H1, test controls by the gap east of it
place_row south [lindex $south_gaps 1] 2.3 {adc_data[*] clk_adc}
place_row south [lindex $south_gaps 2] 4.6 {scan_en test_mode}

# One scan input and output pair for each eighth of the width, where the
# chain stitched from that strip starts and ends.
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {$die_ux * ($chain + 0.5) / $chains}]
  place_row south $centre 4.6 [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
