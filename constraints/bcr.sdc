# MODE
# bcr_func.sdc and bcr_shift.sdc set bcr_mode before they read this file.
if {![info exists bcr_mode]} {
    set bcr_mode func
}
if {$bcr_mode ni {func shift}} {
    error "bcr_mode is $bcr_mode, not func or shift"
}

# LEVEL VALUES
# Each level sets its own clk_core and clk_reg periods, setup uncertainties
# and clk_core port budgets of func in one place, its sign-off
# configuration, which gives them to sign-off's timing sessions as
# variables and to synthesis and the flow as environment variables. A
# missing value stops here, so that no level falls back on another's.
proc level_value {name} {
    if {[info exists ::$name] && [set ::$name] ne ""} {
        return [set ::$name]
    }
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    error "constraints: $name is not set for this level"
}

if {$bcr_mode eq "func"} {
    foreach name {
        BCR_CORE_PERIOD BCR_REG_PERIOD BCR_CORE_SETUP_UNCERTAINTY BCR_REG_SETUP_UNCERTAINTY
        BCR_ADC_SETUP_UNCERTAINTY BCR_FWD_INPUT_MAX BCR_FWD_INPUT_MIN BCR_FRAME_INPUT_MAX
        BCR_FRAME_OUTPUT_MAX BCR_TRIGGER_OUTPUT_MAX BCR_SCAN_INPUT_MAX
    } {
        set level([string range $name 4 end]) [level_value $name]
    }
}

# Test mode and scan enable are held in each mode, at 0 in func and at 1 in shift.
set mode_value [expr {$bcr_mode eq "shift" ? 1 : 0}]
set_case_analysis $mode_value [get_ports test_mode]
set_case_analysis $mode_value [get_ports scan_en]

# CLOCKS
if {$bcr_mode eq "func"} {
    set core_period $level(CORE_PERIOD)
    set reg_period $level(REG_PERIOD)
} else {
    set core_period 50.0
    set reg_period 50.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

# ADC CLOCK
# The divided clock is declared on the clock mux output, with the divider
# register's clock pin as its source, so that its latency runs through the
# register. OpenSTA searches without end unless the master is named. In
# shift the mux passes clk_core, which then reaches the port as clk_adc_out.
# Layout sizes the mux up to drive clk_adc's leaf buffers, so any mux2 size
# is taken.
set adc_clock_mux [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__mux2_*" *adc_clock_mux*]
set adc_clock_pin [get_pins -of_objects $adc_clock_mux -filter "direction == output"]
set divided_net [get_nets -of_objects [get_pins -of_objects $adc_clock_mux -filter "name == A0"]]
set divider [get_cells -of_objects [get_pins -of_objects $divided_net -filter "direction == output"]]
set divider_clock_pin [get_pins -of_objects $divider -filter "is_register_clock == 1"]

if {$bcr_mode eq "func"} {
    create_generated_clock -name clk_adc -source $divider_clock_pin -master_clock clk_core -divide_by 16 $adc_clock_pin
    create_generated_clock -name clk_adc_out -source $adc_clock_pin -master_clock clk_adc -divide_by 1 [get_ports clk_adc]
} else {
    create_generated_clock -name clk_adc_out -source $adc_clock_pin -master_clock clk_core -divide_by 1 [get_ports clk_adc]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# UNCERTAINTY
if {$bcr_mode eq "func"} {
    set_clock_uncertainty -setup $level(CORE_SETUP_UNCERTAINTY) [get_clocks clk_core]
    set_clock_uncertainty -setup $level(REG_SETUP_UNCERTAINTY) [get_clocks clk_reg]
    set_clock_uncertainty -setup $level(ADC_SETUP_UNCERTAINTY) [get_clocks {clk_adc clk_adc_out}]
} else {
    set_clock_uncertainty -setup 1.2 [all_clocks]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so they take a wider derate at every
# corner. The register-file derivative has no banks.
set bank_cell [get_lib_cells -quiet */sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $bank_cell] > 0} {
    set_timing_derate -early 0.90 -cell_delay $bank_cell
    set_timing_derate -late 1.10 -cell_delay $bank_cell
}

# DRIVERS AND LOADS
# The hand-off's timing views are written without drivers, since the
# model would count the clock port's driver into every arc.
if {![info exists ::bcr_timing_model] || !$::bcr_timing_model} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_reg}]
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
}
set_load 0.030 [get_ports {frm_data* frm_valid frm_last frm_error trig_* reg_ack reg_rdata* scan_out*}]
set_load 0.050 [get_ports clk_adc]

# SLEW
# The design limit, the kit's own 1.5 ns. The banks' address and mask pins
# have tighter limits for each corner (specification, Budgets: bank pin
# slew), which the run-time bank views carry, since a pin can't take one
# here.
set_max_transition 1.5 [current_design]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

if {$bcr_mode eq "func"} {
    # West: forward word
    set forward_inputs [get_ports {fwd_word* fwd_valid}]
    set_input_delay {*}$core_edge -max $level(FWD_INPUT_MAX) $forward_inputs
    set_input_delay {*}$core_edge -min $level(FWD_INPUT_MIN) $forward_inputs

    # South: ADC data, timed against the forwarded clock at the clk_adc pin
    set_input_delay -clock clk_adc_out -max 90.0 [get_ports adc_data*]
    set_input_delay -clock clk_adc_out -min 10.0 [get_ports adc_data*]

    # East: frames and triggers
    set_input_delay {*}$core_edge -max $level(FRAME_INPUT_MAX) [get_ports frm_ready]
    set_input_delay {*}$core_edge -min 0.0 [get_ports frm_ready]
    set frame_outputs [get_ports {frm_data* frm_valid frm_last frm_error}]
    set_output_delay {*}$core_edge -max $level(FRAME_OUTPUT_MAX) $frame_outputs
    set_output_delay {*}$core_edge -min 0.0 $frame_outputs
    set_output_delay {*}$core_edge -max $level(TRIGGER_OUTPUT_MAX) [get_ports trig_*]
    set_output_delay {*}$core_edge -min 0.0 [get_ports trig_*]

    # South: scan inputs, which the stitched chains' first flops read even
    # with scan_en held low. Every chain starts on clk_core flops.
    set_input_delay {*}$core_edge -max $level(SCAN_INPUT_MAX) [get_ports scan_in*]
    set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]

    # North: register port
    set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
    set register_outputs [get_ports {reg_ack reg_rdata*}]
    set_input_delay {*}$reg_edge -max 18.0 $register_inputs
    set_input_delay {*}$reg_edge -min 0.0 $register_inputs
    set_output_delay {*}$reg_edge -max 18.0 $register_outputs
    set_output_delay {*}$reg_edge -min 0.0 $register_outputs
} else {
    # Every data and scan port gets 20% of the shift period each way.
    set core_inputs [get_ports {fwd_word* fwd_valid adc_data* frm_ready scan_in*}]
    set core_outputs [get_ports {frm_data* frm_valid frm_last frm_error trig_* scan_out*}]
    set_input_delay {*}$core_edge -max 10.0 $core_inputs
    set_input_delay {*}$core_edge -min 0.0 $core_inputs
    set_output_delay {*}$core_edge -max 10.0 $core_outputs
    set_output_delay {*}$core_edge -min 0.0 $core_outputs

    set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
    set register_outputs [get_ports {reg_ack reg_rdata*}]
    set_input_delay {*}$reg_edge -max 10.0 $register_inputs
    set_input_delay {*}$reg_edge -min 0.0 $register_inputs
    set_output_delay {*}$reg_edge -max 10.0 $register_outputs
    set_output_delay {*}$reg_edge -min 0.0 $register_outputs
}

# RESETS
# Both resets assert asynchronously and release through their synchronizers,
# so they get a bound of one period of their own domain in place of a budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# REGISTER PORT CROSSINGS
# clk_reg is asynchronous to the core. The request and acknowledge levels and
# the reset levels cross through two-flop synchronizers, and address, write
# data and read data are held across the handshake. Every path between the
# two clocks is bounded by one core period, with hold left out.
if {$bcr_mode eq "func"} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
    set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
}
