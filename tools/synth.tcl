lassign $argv out_dir sdc_file lanes     ;# lanes empty: the RTL's own default
set rtl_files [lrange $argv 3 end]

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Slow corner first, since the first library sets the units; the bank last.
set cell_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set bank_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $cell_lib
read_liberty $bank_lib
read_lef -tech $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef -library $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# The platform's exclusions: probe cells and the low-power cells.
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay,
# so that the netlist pairs with the RTL register by register. The divider
# count, for one, equals the phase counter from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
if {$lanes ne ""} {
    read_rtl -top bcr -parameter LANES=$lanes {*}$rtl_files
} else {
    read_rtl -top bcr {*}$rtl_files
}
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates and the clock mux stay as instantiated, whatever their enables.
set_dont_touch [get_cells -hierarchical *clock_gate.u_gate]
set_dont_touch [get_cells -hierarchical u_clocks.u_adc_clock_mux.u_mux]

# SYNTHESIS
# Paths between registers get 5% on top of the constraints' derate, as room
# for what placement and routing lose.
set_layout_estimate -figures {derate 0.05}

file mkdir $out_dir/reports
synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/reports/synth_results.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_checks -path_count 50 > $out_dir/reports/synth_paths.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_memories > $out_dir/reports/synth_memories.txt
report_self_check > $out_dir/reports/synth_self_check.txt
write_register_record -flat $out_dir/synth.registers.tsv
write_netlist -flat $out_dir/synth.v
