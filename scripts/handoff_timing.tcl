read_db $::env(ODB)
file mkdir [file dirname $::env(LIB)]

# ONE CORNER
# Only this corner's Liberty is loaded, so the view carries this corner's
# clock-to-output delays and not the slow ones.
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIBS) {
  read_liberty -corner $corner $lib
}

# CONSTRAINTS
# Without port drivers, which the model would count into every arc.
set ::bcr_timing_model 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

write_timing_model -library_name $::env(LIBRARY) -cell_name bcr $::env(LIB)

# FORWARDED CLOCK
# The clk_adc pin's edges after the clk_core edges that make them, without
# derates as the view's other delays. The view has no arc for them in func.
# The falling edge comes half a clk_adc period after the rising one.
if {[info exists ::env(CLOCKS)]} {
  unset_timing_derate
  sta::redirect_string_begin
  report_arrival -digits 4 [get_ports clk_adc]
  set text [sta::redirect_string_end]
  set half [expr {[get_property [get_clocks clk_adc_out] period] / 2.0}]
  set out [open $::env(CLOCKS) w]
  foreach {edge mark label offset} [list rise {\^} r 0.0 fall v f $half] {
    if {![regexp "\\(clk_adc_out $mark\\)\[^\n\]* $label (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no $edge arrival of clk_adc_out at the clk_adc pin in: $text"
    }
    puts $out [format "clk_adc pin %s early %.4f late %.4f" $edge [expr {$early - $offset}] [expr {$late - $offset}]]
  }
  close $out
}
