# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met4 straps stop at the banks, met5 straps cross the whole core and run
# out to the west and east edges, where the block is fed.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# BANKS
# Each bank's vccd1 and vssd1 pins run up its sides on met4 and are joined
# to every met5 strap that crosses them.
define_pdn_grid -name banks -macro -cells {sky130_sram_1kbyte_1rw1r_32x256_8} \
  -voltage_domains CORE -halo {6 6 6 6} -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}
