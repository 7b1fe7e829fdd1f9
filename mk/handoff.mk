# HAND-OFF VIEWS
# GDS, LEF, Liberty and SPEF for each corner, the netlists, the flattened
# constraints of both modes, the hold-buffer report and the scan chains,
# all from the final database and its DEF and GDS. The inputs may come
# from another build folder (HANDOFF_BUILD=/path/to/build) or from another
# database (HANDOFF_ODB=build/eco1/final.odb HANDOFF_DIR=build/handoff-eco1),
# whose DEF and GDS are taken from beside it.
HANDOFF_BUILD ?= $(CURDIR)/$(BUILD)
HANDOFF_ODB ?= $(HANDOFF_BUILD)/bcr/final.odb
HANDOFF_DEF ?= $(basename $(HANDOFF_ODB)).def
HANDOFF_GDS ?= $(basename $(HANDOFF_ODB)).gds
HANDOFF_MACRO_VIEWS ?= $(HANDOFF_BUILD)/flow/macro
HANDOFF_SCAN_LISTING ?= $(HANDOFF_BUILD)/flow/results/sky130hd/$(FLOW_NAME)/base/scan_chains.tsv
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SOURCE = $(HANDOFF_DIR)/source.txt
# Every session takes HANDOFF_THREADS threads, so the target runs without -j.
HANDOFF_THREADS ?= 4
HANDOFF_TOOL = $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS)

# CORNERS
# The bank has a typical view only, so the slow copy stands in at tt.
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift
HANDOFF_SDC_CORNERS = ss_100C_1v60 ff_n40C_1v95
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
BANK_VIEW_ss_100C_1v60 = slow
BANK_VIEW_tt_025C_1v80 = slow
BANK_VIEW_ff_n40C_1v95 = fast
RC_ss_100C_1v60 = max
RC_tt_025C_1v80 = nom
RC_ff_n40C_1v95 = min
corner_libs = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(HANDOFF_MACRO_VIEWS)/$(BANK_MACRO)_$(BANK_VIEW_$(1)).lib

HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bcr_$(corner).spef)
HANDOFF_LIB = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bcr_$(mode)_$(corner).lib))
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/bcr_$(mode).sdc)
HANDOFF_CLOCKS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/clocks_$(corner).txt)
HANDOFF_VIEWS = $(HANDOFF_DIR)/bcr.gds $(HANDOFF_DIR)/bcr.lef $(HANDOFF_DIR)/bcr.v $(HANDOFF_DIR)/bcr_lvs.v \
  $(HANDOFF_SPEF) $(HANDOFF_LIB) $(HANDOFF_CLOCKS) $(HANDOFF_SDC) $(HANDOFF_DIR)/hold_buffers.rpt $(HANDOFF_DIR)/scan_chains.tsv \
  $(HANDOFF_SOURCE)
HANDOFF_CONSTRAINTS = constraints/bcr.sdc $(foreach mode,$(HANDOFF_MODES),constraints/bcr_$(mode).sdc)

.PHONY: handoff handoff-check pin-check
handoff: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS
	@echo "hand-off views of $(HANDOFF_ODB) in $(HANDOFF_DIR)"

# SOURCE
# The three files of the database with their checksums. Every view depends
# on this list, so a database other than the last one remakes them all.
$(HANDOFF_SOURCE): FORCE
	@python3 scripts/handoff_source.py $@ --odb $(HANDOFF_ODB) --def $(HANDOFF_DEF) --gds $(HANDOFF_GDS)

# LAYOUT
# The final GDS already carries the pin shapes on the drawing datatype.
$(HANDOFF_DIR)/bcr.gds: $(HANDOFF_SOURCE)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/bcr.lef $(HANDOFF_DIR)/bcr.v $(HANDOFF_DIR)/bcr_lvs.v &: $(HANDOFF_SOURCE) scripts/handoff_views.tcl
	ODB=$(HANDOFF_ODB) OUT=$(HANDOFF_DIR) \
	  $(HANDOFF_TOOL) scripts/handoff_views.tcl > $(HANDOFF_DIR)/views.log 2>&1

# PARASITICS
# One extraction a corner, which the Liberty views are then written from.
$(HANDOFF_DIR)/bcr_%.spef: $(HANDOFF_SOURCE) scripts/handoff_spef.tcl
	ODB=$(HANDOFF_ODB) RC=$(RC_$*) SPEF=$@ \
	  $(HANDOFF_TOOL) scripts/handoff_spef.tcl > $(HANDOFF_DIR)/spef_$*.log 2>&1

# TIMING VIEWS
# One session for each corner and mode, with only that corner loaded. The
# functional session also gives the clk_adc pin's delay behind clk_core.
# The writer's own view of each session stays in writer/ beside the
# clock-to-output tables that replace its thinned ones.
HANDOFF_TIMING_SCRIPTS = scripts/handoff_timing.tcl scripts/handoff_tables.py
$(HANDOFF_DIR)/bcr_func_%.lib $(HANDOFF_DIR)/clocks_%.txt &: $(HANDOFF_DIR)/bcr_%.spef $(HANDOFF_CONSTRAINTS) $(HANDOFF_TIMING_SCRIPTS)
	ODB=$(HANDOFF_ODB) CORNER=$* LIBS="$(call corner_libs,$*)" SPEF=$< \
	  SDC=$(CURDIR)/constraints/bcr_func.sdc LIBRARY=bcr_func_$* LIB=$(HANDOFF_DIR)/bcr_func_$*.lib \
	  CLOCKS=$(HANDOFF_DIR)/clocks_$*.txt \
	  $(HANDOFF_TOOL) scripts/handoff_timing.tcl > $(HANDOFF_DIR)/timing_func_$*.log 2>&1

$(HANDOFF_DIR)/bcr_shift_%.lib: $(HANDOFF_DIR)/bcr_%.spef $(HANDOFF_CONSTRAINTS) $(HANDOFF_TIMING_SCRIPTS)
	ODB=$(HANDOFF_ODB) CORNER=$* LIBS="$(call corner_libs,$*)" SPEF=$< \
	  SDC=$(CURDIR)/constraints/bcr_shift.sdc LIBRARY=bcr_shift_$* LIB=$@ \
	  $(HANDOFF_TOOL) scripts/handoff_timing.tcl > $(HANDOFF_DIR)/timing_shift_$*.log 2>&1

# CONSTRAINTS
# Each mode's constraints, read on the routed block and written out flat.
$(HANDOFF_DIR)/bcr_%.sdc: $(HANDOFF_SPEF) $(HANDOFF_CONSTRAINTS) scripts/handoff_sdc.tcl
	ODB=$(HANDOFF_ODB) CORNERS="$(HANDOFF_SDC_CORNERS)" SDC=$(CURDIR)/constraints/bcr_$*.sdc OUT_SDC=$@ \
	  $(foreach corner,$(HANDOFF_SDC_CORNERS),LIBS_$(corner)="$(call corner_libs,$(corner))" \
	    SPEF_$(corner)=$(HANDOFF_DIR)/bcr_$(corner).spef) \
	  $(HANDOFF_TOOL) scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$*.log 2>&1

# HOLD BUFFERS
# The report is written even when the share misses its limit, which the
# log's last line then gives, because the views of the best database are
# handed off either way.
$(HANDOFF_DIR)/hold_buffers.rpt: $(HANDOFF_SOURCE) scripts/measure_hold_buffers.tcl
	rm -f $@
	-MEASURE_DB=$(HANDOFF_ODB) MEASURE_OUT=$(abspath $(HANDOFF_DIR)) MACRO_VIEWS=$(HANDOFF_MACRO_VIEWS) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  $(HANDOFF_TOOL) scripts/measure_hold_buffers.tcl > $(HANDOFF_DIR)/hold_buffers.log 2>&1
	tail -1 $(HANDOFF_DIR)/hold_buffers.log
	test -s $@

# SCAN CHAINS
# The stitch step's listing: chain, position, cell and clock domain.
$(HANDOFF_DIR)/scan_chains.tsv: $(HANDOFF_SCAN_LISTING) $(HANDOFF_SOURCE)
	cp $< $@

# CHECKS
# Each view against what it was made from, with the open timer, OpenROAD,
# KLayout and Python. The lines go to check.txt, and any mismatch fails.
handoff-check:
	python3 scripts/check_handoff.py --dir $(HANDOFF_DIR) --def $(HANDOFF_DEF) --gds $(HANDOFF_GDS) \
	  --tech-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  --cell-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  --bank-lef $(HANDOFF_MACRO_VIEWS)/$(BANK_MACRO).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)="$(call corner_libs,$(corner))") \
	  --constraints constraints --threads $(HANDOFF_THREADS)

# PINS
# The outline and pins of the hand-off LEF against the level's table, row
# by row: name, order, direction, layer and shape. bcr's table is release
# 1.2's, and bcr_rf's pins are also held to the scaled positions that the
# flow placed them at.
pin-check: $(HANDOFF_DIR)/bcr.lef
	python3 scripts/check_pins.py --lef $(HANDOFF_DIR)/bcr.lef --reference $(PIN_REFERENCE) $(PIN_POSITIONS)

# CONSTRAINTS AGAINST A RELEASE
# The flat constraints of bcr and bcr_rf in both modes, written from a
# release's routed databases with this checkout's constraint files, must
# equal that release's hand-off copies line for line.
RELEASE_BUILD ?=
.PHONY: constraints-compare
constraints-compare:
	OPENROAD_EXE=$(OPENROAD_EXE) scripts/compare_constraints.sh $(RELEASE_BUILD) $(BUILD)/constraints-compare
