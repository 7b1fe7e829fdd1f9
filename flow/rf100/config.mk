export DESIGN_NAME = bcr
export DESIGN_NICKNAME = bcr_rf100
export PLATFORM = sky130hd

PROJECT_DIR = $(abspath $(DESIGN_DIR)/../..)
SHARED_DIR = $(PROJECT_DIR)/flow
DERIVATIVE_DIR = $(PROJECT_DIR)/flow/rf
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# RUN
export NUM_CORES = 4
export OR_SEED = 7

# SYNTHESIS
# The netlist comes from synthesis outside the flow (see the make include).
export SDC_FILE ?= $(PROJECT_DIR)/constraints/bcr_func.sdc

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# FLOORPLAN
# Outline fixed from the placed cell area with scan, 500,055 um2 at 48%
# and 1.6:1: a core of 2,800 sites by 296 rows inside the derivative's
# margins, a die of 1.0818e6 um2.
export DIE_AREA = 0 0 1308.24 826.88
export CORE_AREA = 10.12 10.88 1298.12 816.0
export POST_MACRO_PLACE_TCL = $(SHARED_DIR)/scan_replace.tcl
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 6
export IO_CONSTRAINTS = $(SHARED_DIR)/pins.tcl
export BCR_PIN_TABLE = $(DESIGN_DIR)/pin_positions.tsv
export PDN_TCL = $(DERIVATIVE_DIR)/pdn.tcl
export POST_PDN_TCL = $(SHARED_DIR)/power_feeds.tcl
export TAPCELL_TCL = $(SHARED_DIR)/tapcell.tcl

# PLACE
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SHARED_DIR)/clock_cells.tcl
export POST_GLOBAL_PLACE_TCL = $(SHARED_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(SHARED_DIR)/padding.tcl

# CLOCK TREE
# The derivative's tree and aims.
export PRE_CTS_TCL = $(DERIVATIVE_DIR)/pre_cts.tcl
export CTS_ARGS = -keep_tree
export BCR_CLOCK_SKEW = 0.3
export BCR_DIVIDER_LEAD = 0.30
export BCR_TAP_TOLERANCE = 0.03
export BCR_GATE_AIM = 0.12
export BCR_FILE_AIM = 0.0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SHARED_DIR)/post_cts.tcl
export BCR_FLOW_SDC := $(SDC_FILE)
export BCR_SHIFT_SDC := $(dir $(SDC_FILE))bcr_shift.sdc
export HOLD_SLACK_MARGIN = 0.15

# ROUTE
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(SHARED_DIR)/pre_grt.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SHARED_DIR)/post_grt.tcl

# FINISH
export USE_FILL = 0
export POST_FINAL_REPORT_TCL = $(SHARED_DIR)/clock_report.tcl
