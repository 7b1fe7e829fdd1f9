# Samarskite-BCR build and checks. 'make check' is the test command.

SHELL := /bin/bash
SIGNOFF_CORES ?= 8

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their
# dates, so a fresh checkout over a kept build folder reuses its results.
include mk/level.mk

STAMPS := $(BUILD)/stamps
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_INPUTS := $(RTL_FILES) $(DESIGN_JSON) $(wildcard constraints/*.sdc) $(LEVEL_VALUES_FILE) tools/synth.tcl tools/synth.mk
# The ECO's own stage script is left out of the flow's stamp, so that the
# ECO never sends the frozen layout round again.
FLOW_STAMP_INPUTS := $(filter-out flow/eco1.tcl,$(wildcard flow/*.tcl flow/*.mk constraints/*.sdc)) \
  $(LEVEL_VALUES_FILE) scripts/macro_views.py mk/flow.mk tools/flow.mk $(LEVEL_FLOW_FILES)

.PHONY: FORCE
$(STAMPS)/%.sha: FORCE
	@python3 scripts/stamp.py $@ $(INPUTS_$*)

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_flow = $(FLOW_STAMP_INPUTS)

include tools/tools.mk
include tools/sim.mk
include tools/synth.mk
include mk/flow.mk
include mk/measure.mk
include mk/handoff.mk
include mk/scan.mk
include mk/mutant.mk
include mk/eco.mk
include tools/eco.mk

# FUNCTION
# Lock, design, testbench, coverage and mutants, as sign-off judges them.
.PHONY: bench bench-local
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

bench-local:
	tb/run_bench.sh

# Each clock gate stuck closed, planted in a copy of the project, must fail
# a testbench run (or the bank's own check) that passes without it.
.PHONY: gate-faults
gate-faults:
	signoff run signoff/bcr_faults.toml --only faults -j $(SIGNOFF_CORES) --out build/signoff/faults

# EARLY SIGN-OFF
# Constraints, exceptions and taps in every mode and corner on the placed DEF.
.PHONY: early
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# CI
# The flow runs through detailed placement, so the checks of the
# global-placement database and of the placed DEF both run. The
# derivative's lock, design, testbench, register file and synthesis follow,
# then the 100 MHz grade's lock, design and testbench at 10 ns. The levels
# that CI doesn't place get sign-off's early run on their synthesized
# netlists.
.PHONY: check check-rf check-rf100 early-synth
check:
	$(MAKE) bench
	$(MAKE) xcheck
	$(MAKE) bank-check
	$(MAKE) regs-check
	$(MAKE) regfile-check
	$(MAKE) synth
	$(MAKE) eqcheck
	$(MAKE) mutant-proof
	$(MAKE) global-place
	$(MAKE) flow-check CHECK_STAGE=3_3_place_gp
	$(MAKE) eqcheck-flow
	$(MAKE) place
	$(MAKE) flow-check
	$(MAKE) floorplan-check
	$(MAKE) early
	$(MAKE) check-rf LEVEL=bcr_rf
	$(MAKE) check-rf100 LEVEL=bcr_rf100
	@echo "check: every step passed"

check-rf:
	$(MAKE) bench
	$(MAKE) synth
	$(MAKE) eqcheck
	$(MAKE) early-synth

check-rf100:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function
	$(MAKE) synth
	$(MAKE) early-synth

early-synth: synth
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# SIGN-OFF
# Rebuilds every stage from the checkout to GDS, ECO included, then runs the
# project's own checks on the final database, writes and checks the
# hand-off views, and runs the sign-off command. Each
# miss stands in signoff/pending.
FINAL_ODB_PATH := $(CURDIR)/$(BUILD)/bcr/final.odb
.PHONY: signoff own-checks
own-checks:
	status=0; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory bank-check || status=1; \
	$(MAKE) --no-print-directory regs-check || status=1; \
	$(MAKE) --no-print-directory regfile-check || status=1; \
	$(MAKE) --no-print-directory place && $(MAKE) --no-print-directory floorplan-check || status=1; \
	$(MAKE) --no-print-directory eqcheck-flow EQ_ODB=$(FINAL_ODB_PATH) EQ_FLOW_DIR=$(BUILD)/bcr/eqcheck_final || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(FINAL_ODB_PATH) || status=1; \
	$(MAKE) --no-print-directory mutant-proof || status=1; \
	$(MAKE) --no-print-directory measure DB=$(FINAL_ODB_PATH) || status=1; \
	exit $$status

# With patches in eco/, the functional ECO is then made on the routed
# database and signed off with its own configuration, and the hand-off
# views are those of the ECO's database.
ifeq ($(ECO1_PATCHES),)
RELEASE_HANDOFF =
else
RELEASE_HANDOFF = HANDOFF_ODB=$(CURDIR)/build/eco1/final.odb HANDOFF_DIR=build/handoff
endif
# Every level is built and signed off in turn, bcr first, and each writes
# its own views.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-level LEVEL=bcr || status=1; \
	$(MAKE) --no-print-directory signoff-level LEVEL=bcr_rf || status=1; \
	$(MAKE) --no-print-directory signoff-level LEVEL=bcr_rf100 || status=1; \
	exit $$status

.PHONY: signoff-level
signoff-level:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory flow
	status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 || status=1; \
	$(MAKE) --no-print-directory handoff $(RELEASE_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-check $(RELEASE_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory pin-check $(RELEASE_HANDOFF) || status=1; \
	exit $$status
