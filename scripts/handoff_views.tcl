read_db $::env(ODB)
set out $::env(OUT)
file mkdir $out

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, so
# the chip reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $out/bcr.lef

# NETLISTS
# The functional netlist leaves out the cells without a signal pin (taps,
# fill and decaps). The one for LVS keeps every cell and the supplies.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/bcr.v
write_verilog -include_pwr_gnd $out/bcr_lvs.v
