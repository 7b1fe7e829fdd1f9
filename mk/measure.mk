# OWN MEASUREMENTS
# The tool and the flow's paths come from mk/flow.mk, which must be read first.
STAGE ?= 6_final
DB ?= $(FLOW_RESULTS)/$(STAGE).odb
MEASURE_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MEASURE_IR_CORNER ?= tt_025C_1v80
MEASURE_DIR ?= $(CURDIR)/$(BUILD)/measure/$(basename $(notdir $(DB)))
MEASURE_ENV = MEASURE_DB=$(abspath $(DB)) MEASURE_OUT=$(MEASURE_DIR) MEASURE_SDC=$(FLOW_SDC) \
  MEASURE_BANKS=$(BANKS) MACRO_VIEWS=$(MACRO_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd
MEASURE_TOOL = $(OPENROAD_EXE) -exit -no_init -threads 4

.PHONY: measure measure-clocks measure-utilization measure-hold-buffers measure-ir measure-taps power-table \
  register-slack measure-bank-slew

# Every measurement runs, and any miss fails the whole.
measure:
	@status=0; \
	for target in measure-utilization measure-hold-buffers measure-clocks measure-ir $(if $(filter 9,$(BANKS)),measure-bank-slew); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

measure-utilization:
	@mkdir -p $(MEASURE_DIR)
	set -o pipefail; $(MEASURE_ENV) $(MEASURE_TOOL) scripts/measure_utilization.tcl 2>&1 \
	  | tee $(MEASURE_DIR)/utilization.log

measure-hold-buffers:
	@mkdir -p $(MEASURE_DIR)
	set -o pipefail; $(MEASURE_ENV) $(MEASURE_TOOL) scripts/measure_hold_buffers.tcl 2>&1 \
	  | tee $(MEASURE_DIR)/hold_buffers.log

# One session for each corner, since each reads its own Liberty and parasitics.
measure-clocks:
	@mkdir -p $(MEASURE_DIR)
	@set -o pipefail; status=0; \
	for corner in $(MEASURE_CORNERS); do \
	  $(MEASURE_ENV) MEASURE_CORNER=$$corner $(MEASURE_TOOL) scripts/measure_clocks.tcl 2>&1 \
	    | tee $(MEASURE_DIR)/clocks_$$corner.log || status=1; \
	done; \
	exit $$status

# The banks' address and mask pins, one session for each corner. Only bcr
# has banks.
measure-bank-slew:
	@mkdir -p $(MEASURE_DIR)
	@set -o pipefail; status=0; \
	for corner in $(MEASURE_CORNERS); do \
	  $(MEASURE_ENV) MEASURE_CORNER=$$corner $(MEASURE_TOOL) scripts/measure_bank_slew.tcl 2>&1 \
	    | tee $(MEASURE_DIR)/bank_slew_$$corner.log | grep -E '^(bank pins|pass|FAIL|Error)' || status=1; \
	done; \
	exit $$status

measure-ir:
	@mkdir -p $(MEASURE_DIR)
	set -o pipefail; $(MEASURE_ENV) MEASURE_CORNER=$(MEASURE_IR_CORNER) $(MEASURE_TOOL) scripts/measure_ir.tcl 2>&1 \
	  | tee $(MEASURE_DIR)/ir.log

# Latency of every tap's group, for judging the tree at one corner. It is
# not part of measure, since it judges no target.
MEASURE_TAPS_CORNER ?= ss_100C_1v60
measure-taps:
	@mkdir -p $(MEASURE_DIR)
	set -o pipefail; $(MEASURE_ENV) MEASURE_CORNER=$(MEASURE_TAPS_CORNER) $(MEASURE_TOOL) scripts/measure_clock_taps.tcl 2>&1 \
	  | tee $(MEASURE_DIR)/taps_$(MEASURE_TAPS_CORNER).log

# POWER BY UNIT AND KIND
# Sign-off's power report of a run, grouped by unit and by kind of cell,
# with the registers counted by how often they load. It judges no target.
POWER_RUN ?= build/signoff/$(LEVEL)
POWER_DEF ?= $(FINAL_DEF)
power-table:
	@mkdir -p $(MEASURE_DIR)
	python3 scripts/power_table.py --instances $(POWER_RUN)/power/instances.tsv \
	  --activity $(POWER_RUN)/activity/activity.tcl --def $(POWER_DEF) \
	  --out $(MEASURE_DIR)/power_table.txt --tsv $(MEASURE_DIR)/power_table.tsv

# REGISTER SETUP
# Worst setup slack in func of register paths and of the scan paths through
# the lock-up latches, each clock's group apart, on a sign-off run's
# parasitics. It judges no target.
SLACK_RUN ?= build/signoff/$(LEVEL)
SLACK_CORNER ?= ss_100C_1v60
register-slack:
	@mkdir -p $(MEASURE_DIR)
	set -o pipefail; LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(SLACK_CORNER).lib \
	  $(if $(filter 9,$(BANKS)),$(MACRO_VIEWS)/$(BANK_MACRO)_$(if $(filter ff_%,$(SLACK_CORNER)),fast,slow).lib)" \
	  ODB=$(abspath $(DB)) SPEF=$(SLACK_RUN)/parasitics/$(SLACK_CORNER).spef SDC=$(FLOW_SDC) \
	  $(MEASURE_TOOL) scripts/register_slack.tcl 2>&1 | tee $(MEASURE_DIR)/register_slack_$(SLACK_CORNER).log \
	  | grep -E 'registers|PATHS|group|MET|VIOLATED'
