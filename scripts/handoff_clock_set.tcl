# LOADING
# The slow and fast corners, as the constraints were flattened with. The
# LEF views let at_mean_arrival leave the banks out of the clock
# sinks, as it does on the layout.
foreach lef $::env(LEFS) {
  read_lef $lef
}
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design bcr
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# CONSTRAINTS
puts "begin constraints"
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "end constraints"

# A search gives the generated clocks their waveforms.
sta::worst_slack_cmd max

# CLOCK SET
set out [open $::env(FIGURES) w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set object [get_clocks $clock]
  set sources [lsort [lmap source [get_property $object sources] {get_full_name $source}]]
  puts $out [format "clock %s period %.4f waveform {%s} generated %s propagated %s sources {%s}" \
               $clock [get_property $object period] [$object waveform] \
               [get_property $object is_generated] [get_property $object is_propagated] $sources]
}

# Registers that at_mean_arrival chose here, if it ran
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts $out "reference $clock $pin"
  }
}
close $out

write_sdc -digits 4 $::env(WRITTEN)
