export DESIGN_NAME = bcr
export DESIGN_NICKNAME = bcr
export PLATFORM = sky130hd

PROJECT_DIR := $(abspath $(DESIGN_DIR)/..)
MACRO_VIEWS ?= $(PROJECT_DIR)/build/flow/macro
BANK = sky130_sram_1kbyte_1rw1r_32x256_8
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# RUN
export NUM_CORES = 8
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
# Trial outline: the plan's estimated core of 2,710 x 1,695 um inside a
# 10 um margin. At RTL freeze the core is sized from the measured cell area
# at CORE_UTILIZATION = 48.
export DIE_AREA = 0 0 2730 1715
export CORE_AREA = 10 10 2720 1705
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/scan_replace.tcl
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 6
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/power_feeds.tcl
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl

# PLACE
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/padding.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(DESIGN_DIR)/padding.tcl

# ROUTE
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/padding.tcl
