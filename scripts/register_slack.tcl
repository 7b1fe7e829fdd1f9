# SESSION
# One corner in func, with sign-off's parasitics of that corner.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::bcr_mode func
source $::env(SDC)

# REGISTERS AND LOCK-UP LATCHES
set flops {}
set latches {}
foreach cell [all_registers -cells] {
  if {[string match scan_lockup_* [get_full_name $cell]]} {
    lappend latches $cell
  } else {
    lappend flops $cell
  }
}
puts "registers [llength $flops], lock-up latches [llength $latches]"

# The latches borrow, so paths through them are reported apart from the
# register paths, which the +0.25 ns target is asked of.
puts "REGISTER PATHS"
report_checks -path_delay max -from [get_pins -of_objects $flops -filter "is_register_clock"] \
  -to [all_registers -data_pins] -format end -digits 3 -group_path_count 3
puts "PATHS THROUGH THE LOCK-UP LATCHES"
report_checks -path_delay max -through [get_pins -of_objects $latches -filter "direction == output"] \
  -format end -digits 3 -group_path_count 2
