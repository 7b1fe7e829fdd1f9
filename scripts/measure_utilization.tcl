source [file join [file dirname [info script]] measure_load.tcl]

# The outline is fixed at 48%, counted as the flow's CORE_UTILIZATION
# counts it: the netlist's cells and the banks over the core, before taps
# and fill. A lower figure means a larger die than the target.
set target 48.0

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cell_area 0.0
set cell_count 0
set bank_area 0.0
set bank_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $bank_macro} {
    set bank_area [expr {$bank_area + $area}]
    incr bank_count
  } elseif {[$master isBlock]} {
    puts "FAIL  [$inst getName] is a macro other than the bank ([$master getName])"
    exit 1
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$bank_count != $bank_total || $cell_count == 0 || $core_area <= 0} {
  puts "FAIL  $bank_count banks, $cell_count cells and a core of $core_area um2 can't give a figure"
  exit 1
}

set utilization [expr {100.0 * ($cell_area + $bank_area) / $core_area}]
puts [format "core %.1f x %.1f um, %.3f mm2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {$core_area / 1e6}]]
puts [format "standard cells %.3f mm2 (%d), banks %.3f mm2 (%d)" [expr {$cell_area / 1e6}] $cell_count [expr {$bank_area / 1e6}] $bank_count]
puts [format "utilization %.1f%%" $utilization]

if {round($utilization) < $target} {
  puts [format "FAIL  utilization %.1f%% is under the target of %.0f%%" $utilization $target]
  exit 1
}
puts [format "pass  utilization %.1f%% against the target of %.0f%%" $utilization $target]
