# SHIFT HOLD
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental

# ANTENNAS
# Ratios keep 30% to spare, since every repair after detailed routing
# costs another detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
