read_db $::env(ODB)
set out $::env(OUT)
file mkdir $out

# ABSTRACT AND NETLIST
if {$::env(CORNER) eq "ss_100C_1v60"} {
  write_abstract_lef -bloat_occupied_layers $out/bcr.lef
  write_verilog $out/bcr.v
}

# ONE CORNER
# Only this corner's Liberty is loaded, so the view carries this corner's
# clock-to-output delays and not the slow ones.
define_corners $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty -corner $::env(CORNER) $lib
}
set ::bcr_timing_model 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name bcr_$::env(CORNER) $out/bcr_$::env(CORNER).lib
