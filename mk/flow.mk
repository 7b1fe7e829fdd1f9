FLOW_HOME ?= /opt/orfs/flow
FLOW_CONFIG = $(CURDIR)/$(FLOW_CONFIG_FILE)
FLOW_WORK = $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/$(FLOW_NAME)/base
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/$(FLOW_NAME)/base
FLOW_SDC = $(CURDIR)/constraints/bcr_func.sdc
MACRO_VIEWS = $(FLOW_WORK)/macro
BANK_MACRO = sky130_sram_1kbyte_1rw1r_32x256_8
PLACED_DEF = $(CURDIR)/$(BUILD)/bcr/placed.def
GLOBAL_PLACED_DEF = $(CURDIR)/$(BUILD)/bcr/global_placed.def
FINAL_DEF = $(CURDIR)/$(BUILD)/bcr/final.def
FINAL_GDS = $(CURDIR)/$(BUILD)/bcr/final.gds
FINAL_ODB = $(CURDIR)/$(BUILD)/bcr/final.odb

# The tool, its netlist and its options come from the tools include.
include $(CURDIR)/tools/flow.mk

# The netlist is made outside the flow, so make is told never to rebuild
# the flow's own synthesis results.
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(OPENROAD_EXE) \
  SDC_FILE=$(FLOW_SDC) MACRO_VIEWS=$(MACRO_VIEWS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-inputs floorplan global-place place cts global-route route final gds eco signoff-inputs flow \
  flow-check floorplan-check layout-image routed-image

$(MACRO_VIEWS)/.done: scripts/macro_views.py
	python3 scripts/macro_views.py $(MACRO_VIEWS)
	touch $@

# A new netlist, or new content in the constraints, flow settings or
# scripts (the stamp), starts a fresh run. The constraints source their
# neighbours, so the flow reads them in place.
$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc &: $(SYNTH_NETLIST_FILES) $(STAMPS)/flow.sha
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST_FILES) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(FLOW_SDC)" > $(FLOW_RESULTS)/1_2_yosys.sdc

flow-inputs: $(MACRO_VIEWS)/.done $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

# STAGES
floorplan: flow-inputs
	$(FLOW_MAKE) floorplan

global-place: flow-inputs
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb DEF=$(GLOBAL_PLACED_DEF) \
	  $(OPENROAD_EXE) -exit -no_init -threads 4 scripts/write_def.tcl > $(FLOW_LOGS)/write_global_placed_def.log

place: flow-inputs
	$(FLOW_MAKE) place
	ODB=$(FLOW_RESULTS)/3_place.odb DEF=$(PLACED_DEF) \
	  $(OPENROAD_EXE) -exit -no_init -threads 4 scripts/write_def.tcl > $(FLOW_LOGS)/write_placed_def.log

cts: flow-inputs
	$(FLOW_MAKE) cts

# Layout ideas are judged here, before detailed routing.
global-route: flow-inputs
	$(FLOW_MAKE) $(FLOW_RESULTS)/5_1_grt.odb

route: flow-inputs
	$(FLOW_MAKE) route

# The final stage fills, reports and merges the GDS. Its DEF is written
# by the router from its own database.
final: flow-inputs
	$(FLOW_MAKE) finish

# ECO
# A round of repair on the routed database for the last setup or hold
# misses, written as the filled database of the variant 'eco', whose final
# report and GDS are then made as the base's are. With nothing to fix, the
# round passes the database on unchanged. ECO_SPEF_DIR may name a folder
# with slow.spef and fast.spef, such as sign-off's extraction, in place of
# the flow's own.
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/$(FLOW_NAME)/eco
ECO_SPEF_DIR ?=
eco: final
	mkdir -p $(ECO_RESULTS)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  ECO_INPUT=$(FLOW_RESULTS)/6_final.odb ECO_SDC=$(FLOW_SDC) ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
	  ECO_SPEF_DIR=$(ECO_SPEF_DIR)
	grep -q "^eco done" $(FLOW_LOGS)/7_eco.log
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds

gds: eco
	python3 flow/gds_pins.py $(ECO_RESULTS)/6_final.gds $(FINAL_GDS)

# Layouts for the sign-off configuration
signoff-inputs: gds
	cp $(ECO_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.odb $(FINAL_ODB)

flow: signoff-inputs

# CHECKS
# The placed database must have every endpoint constrained, every
# constraint matched, legal banks and a connected grid. The check runs in
# the flow's own environment, whose log keeps its verdict.
CHECK_STAGE ?= 3_place
flow-check:
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	  CHECK_ODB=$(FLOW_RESULTS)/$(CHECK_STAGE).odb CHECK_SDC=$(FLOW_SDC) \
	  CHECK_LEGAL=$(if $(filter 3_place,$(CHECK_STAGE)),1,0)
	grep -q "^flow checks passed" $(FLOW_LOGS)/check_flow.log

CHECK_DEF ?= $(PLACED_DEF)
floorplan-check:
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG_FILE) --banks $(BANKS) --macro-lef $(MACRO_VIEWS) $(CHECK_DEF)

# PICTURES
PLATFORM_LEF = $(FLOW_HOME)/platforms/sky130hd/lef
IMAGE_LEFS = $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(MACRO_VIEWS)/$(BANK_MACRO).lef
layout-image: $(PLACED_DEF)
	LEF_FILES="$(IMAGE_LEFS)" DEF=$(PLACED_DEF) IMAGE=$(CURDIR)/doc/layout-placed$(IMAGE_SUFFIX).png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 4 scripts/layout_image.tcl

routed-image: $(FINAL_DEF)
	LEF_FILES="$(IMAGE_LEFS)" DEF=$(FINAL_DEF) IMAGE=$(CURDIR)/doc/layout-routed$(IMAGE_SUFFIX).png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 4 scripts/layout_image.tcl
