export DESIGN_NAME = bcr
export DESIGN_NICKNAME = bcr
export PLATFORM = sky130hd

PROJECT_DIR := $(abspath $(DESIGN_DIR)/..)
MACRO_VIEWS ?= $(PROJECT_DIR)/build/flow/macro
BANK = sky130_sram_1kbyte_1rw1r_32x256_8
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# RUN
export NUM_CORES = 4
export OR_SEED = 7

# SYNTHESIS
# The netlist comes from synthesis outside the flow (see the make include).
export SDC_FILE ?= $(PROJECT_DIR)/constraints/bcr_func.sdc
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/$(BANK).lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/$(BANK)_slow.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(BANK).gds

# CORNERS
# The bank has a typical view only, so both corners take it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_VIEWS)/$(BANK)_slow.lib
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_VIEWS)/$(BANK)_fast.lib

# FLOORPLAN
# Outline fixed at RTL freeze from the placed cell area with scan, at 48%
# and 1.6:1: a core of 5,648 sites by 597 rows, started on the site and row
# grid inside a margin of about 10 um.
export DIE_AREA = 0 0 2618.32 1645.6
export CORE_AREA = 10.12 10.88 2608.2 1634.72
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/scan_replace.tcl
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 6
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export BCR_PIN_TABLE = $(DESIGN_DIR)/pin_positions.tsv
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/power_feeds.tcl
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl

# PLACE
# Repairs aim 10% under the slew and capacitance limits, since extracted
# wires load more than estimated. A bank's read data output passed its
# capacitance limit by 2.6% without the margin (dout1[15] of coefficient
# bank 3, 28.28 fF against 27.56).
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
# The bank pin buffers are fixed ahead of global placement, after the
# clock cells, which their hook sources first.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/bank_pin_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/padding.tcl

# CLOCK TREE
# The pre-tree hook builds the trunk, its taps and the trees below them,
# and the stage only keeps them. The post-tree hook feeds the clock gates,
# late bank pins and the divider from early taps, delays every early group
# to the latest band column within BCR_TAP_TOLERANCE, reads the
# constraints again with the tree's latency and repairs timing, so the
# stage's own repair is skipped. The divider lead is set on the estimate.
# Routed, the latest registers come about 0.09 ns later than estimated and
# the divider about 0.07 ns later. clk_adc follows the divider by 1.51 ns
# at ss. The gated groups route about 0.2 ns later than estimated, which
# lengthens the routed lead by as much, so the lead stays 0.30 ns: with
# 0.40 ns the divider became the earliest sink and the skew reached
# 0.74 ns at ss.
export PRE_CTS_TCL = $(DESIGN_DIR)/pre_cts.tcl
export CTS_ARGS = -keep_tree
export BCR_CLOCK_SKEW = 0.3
export BCR_DIVIDER_LEAD = 0.30
export BCR_TAP_TOLERANCE = 0.03
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export BCR_FLOW_SDC := $(SDC_FILE)
export BCR_SHIFT_SDC := $(dir $(SDC_FILE))bcr_shift.sdc
export HOLD_SLACK_MARGIN = 0.15

# ROUTE
# After global routing the hook repairs hold in shift as well and then the
# antennas, with a margin, in place of the stage's own antenna repair.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/pre_grt.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/post_grt.tcl

# FINISH
# No metal fill: the flow streams fill to the wrong layers, and the chip's
# own fill covers the block.
export USE_FILL = 0
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/clock_report.tcl
