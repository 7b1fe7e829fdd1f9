# FUNCTIONAL ECO
# A functional change to a released layout is made as patches in eco/,
# applied in name order to a copy of the sources in build/eco1/src, whose
# RTL eco/design.json names. The stage then edits the routed database that
# the sources build, and the ECO is signed off with its own configuration
# (frozen items, goals), which is written with its patches. With no patch
# in eco/ there is no ECO, and its targets only say so. The tool and the
# flow's paths come from mk/flow.mk, which must be read first.
ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_DESIGN = eco/design.json
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SIGNOFF_CONFIG := signoff/bcr_eco1.toml
ECO1_TARGETS = eco1-src eco1-cones eco1 own-checks-eco1 signoff-eco1 bench-eco1

.PHONY: $(ECO1_TARGETS)

ifeq ($(ECO1_PATCHES),)
$(ECO1_TARGETS):
	@echo "$@: eco/ holds no patch, so there is no functional ECO"
else
ECO1_SOURCES := $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' -not -path '*/obj_dir/*' | sort)
ECO1_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')

INPUTS_eco1_src = $(ECO1_SOURCES) $(ECO1_PATCHES)
INPUTS_eco1_synth = $(ECO1_RTL) $(ECO1_DESIGN) $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth.mk


# PATCHED SOURCES
# A patch must apply exactly, without fuzz, and any reject stops the build.
eco1-src: $(ECO1_SRC)/.patched

$(ECO1_SRC)/.patched: $(STAMPS)/eco1_src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_SOURCES) $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO1_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

$(STAMPS)/eco1_synth.sha: $(ECO1_SRC)/.patched

# CONES
# The release's netlist and the patched one are compared register by
# register, and the changed cones become the edit list of the stage.
ECO1_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO1_BANK_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(BANK_MACRO)_TT_1p8V_25C.lib
ECO1_EDITS = $(ECO1_DIR)/edits.tcl
ECO1_LISTING = $(CURDIR)/$(ECO1_DIR)/scan_chains.tsv
# The release's netlist is named here, not by SYNTH_NETLIST, which the
# ECO's own synthesis and checks set to the ECO's netlist in their
# sub-makes.
ECO1_RELEASE_NETLIST = build/bcr/synth.v
INPUTS_eco1_cones = $(ECO1_RELEASE_NETLIST) $(ECO1_DIR)/synth.v $(FLOW_RESULTS)/scan_chains.tsv scripts/eco_cones.py

$(STAMPS)/eco1_cones.sha: eco1-synth $(ECO1_RELEASE_NETLIST)

$(ECO1_EDITS): $(STAMPS)/eco1_cones.sha
	python3 scripts/eco_cones.py --before $(ECO1_RELEASE_NETLIST) --after $(ECO1_DIR)/synth.v \
	  --liberty $(ECO1_CELL_LIB) --liberty $(ECO1_BANK_LIB) \
	  --listing $(FLOW_RESULTS)/scan_chains.tsv --listing-out $(ECO1_LISTING) \
	  --edits $@.tmp --summary $(ECO1_DIR)/cones.txt
	mv $@.tmp $@

eco1-cones: $(ECO1_EDITS)

# STAGE
# The edit list is applied to the released routed database in the flow's
# environment, as the variant 'eco1', whose final report, DEF and GDS are
# then made as the base's are.
ECO1_FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/bcr/eco1
ECO1_FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/bcr/eco1
ECO1_FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/bcr/eco1
ECO1_FINAL_ODB = $(CURDIR)/$(ECO1_DIR)/final.odb
ECO1_FINAL_DEF = $(CURDIR)/$(ECO1_DIR)/final.def
ECO1_FINAL_GDS = $(CURDIR)/$(ECO1_DIR)/final.gds
INPUTS_eco1_stage = $(FINAL_ODB) $(FLOW_RESULTS)/6_1_fill.sdc $(ECO1_EDITS) flow/eco1.tcl mk/eco.mk $(FLOW_STAMP_INPUTS)

$(STAMPS)/eco1_stage.sha: $(ECO1_EDITS) $(FINAL_ODB)

$(FINAL_ODB):
	$(MAKE) --no-print-directory flow

$(ECO1_FINAL_ODB) $(ECO1_FINAL_DEF) $(ECO1_FINAL_GDS) &: $(STAMPS)/eco1_stage.sha
	rm -rf $(ECO1_FLOW_RESULTS) $(ECO1_FLOW_LOGS) $(ECO1_FLOW_REPORTS)
	mkdir -p $(ECO1_FLOW_RESULTS)
	ln -s $(FINAL_ODB) $(ECO1_FLOW_RESULTS)/6_0_release.odb
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO1_FLOW_RESULTS)/6_0_release.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=7_eco1 \
	  ECO1_INPUT=6_0_release.odb ECO1_INPUT_SDC=6_0_release.sdc ECO1_EDITS=$(CURDIR)/$(ECO1_EDITS) \
	  ECO1_SDC=$(FLOW_SDC) ECO1_FLOW_DIR=$(CURDIR)/flow ECO1_OUTPUT=$(ECO1_FLOW_RESULTS)/6_1_fill.odb \
	  ECO1_SWEPT=$(CURDIR)/$(ECO1_DIR)/swept.txt
	grep -q "^eco1 done" $(ECO1_FLOW_LOGS)/7_eco1.log
	cp $(ECO1_FLOW_RESULTS)/6_0_release.sdc $(ECO1_FLOW_RESULTS)/6_1_fill.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco1 do-6_report do-gds
	python3 flow/gds_pins.py $(ECO1_FLOW_RESULTS)/6_final.gds $(ECO1_FINAL_GDS)
	cp $(ECO1_FLOW_RESULTS)/6_final.def $(ECO1_FINAL_DEF)
	cp $(ECO1_FLOW_RESULTS)/6_final.odb $(ECO1_FINAL_ODB)

eco1: eco1-eqcheck $(ECO1_FINAL_ODB) $(ECO1_FINAL_DEF) $(ECO1_FINAL_GDS)

# CHECKS
# The project's own checks of the ECO's layout: the routed netlist against
# the patched RTL, a flush of every scan chain and the measurements.
bench-eco1: eco1-src
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function-eco1

own-checks-eco1: eco1
	status=0; \
	$(MAKE) --no-print-directory xcheck DESIGN_JSON=$(ECO1_DESIGN) XCHECK_DIR=$(ECO1_DIR)/xcheck \
	  XCHECK_CHECKER=$(ECO1_SRC)/tb/bcr_xcheck.sv || status=1; \
	$(MAKE) --no-print-directory eco1-eqcheck-final || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(ECO1_FINAL_ODB) SCAN_LISTING=$(ECO1_LISTING) \
	  SCAN_WORK=$(CURDIR)/build/scan/eco1 || status=1; \
	$(MAKE) --no-print-directory measure DB=$(ECO1_FINAL_ODB) MEASURE_DIR=$(CURDIR)/build/measure/eco1 || status=1; \
	exit $$status

signoff-eco1: eco1
	status=0; \
	$(MAKE) --no-print-directory own-checks-eco1 || status=1; \
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	exit $$status
endif
