# LEVELS
# bcr, with its nine banks, builds in build/. The register-file derivative
# bcr_rf and its 100 MHz grade bcr_rf100 have the same top module and build
# from their own design files and flow settings in build/bcr_rf/ and
# build/bcr_rf100/, under their own flow design names, so that every level
# builds from one checkout without sharing a result.
LEVEL ?= bcr
ifeq ($(LEVEL),bcr)
BUILD = build
DESIGN_JSON = design.json
SIGNOFF_CONFIG = signoff/bcr.toml
FLOW_CONFIG_FILE = flow/config.mk
FLOW_NAME = bcr
BANKS = 9
LEVEL_FLOW_FILES = flow/pin_positions.tsv
PIN_REFERENCE = tests/pins/release-1.2.tsv
PIN_POSITIONS =
IMAGE_SUFFIX =
else ifeq ($(LEVEL),bcr_rf)
BUILD = build/bcr_rf
DESIGN_JSON = design_rf.json
SIGNOFF_CONFIG = signoff/bcr_rf.toml
FLOW_CONFIG_FILE = flow/rf/config.mk
FLOW_NAME = bcr_rf
BANKS = 0
LEVEL_FLOW_FILES = $(wildcard flow/rf/*.tcl flow/rf/*.mk flow/rf/*.tsv)
PIN_REFERENCE = tests/pins/bcr_rf.tsv
PIN_POSITIONS = --positions flow/rf/pin_positions.tsv
IMAGE_SUFFIX = -rf
else ifeq ($(LEVEL),bcr_rf100)
BUILD = build/bcr_rf100
DESIGN_JSON = design_rf100.json
SIGNOFF_CONFIG = signoff/bcr_rf100.toml
FLOW_CONFIG_FILE = flow/rf100/config.mk
FLOW_NAME = bcr_rf100
BANKS = 0
LEVEL_FLOW_FILES = $(wildcard flow/rf100/*.tcl flow/rf100/*.mk flow/rf100/*.tsv flow/rf/*.tcl)
PIN_REFERENCE = tests/pins/bcr_rf100.tsv
PIN_POSITIONS = --positions flow/rf100/pin_positions.tsv
IMAGE_SUFFIX = -rf100
else
$(error LEVEL must be bcr, bcr_rf or bcr_rf100, not $(LEVEL))
endif
export LEVEL

# CONSTRAINT VALUES
# The level's periods, uncertainties and clk_core port budgets come from
# its sign-off configuration, as sign-off's own sessions take them, and go
# to every step here as environment variables. Their record stands among
# the inputs of synthesis and the flow.
LEVEL_VALUES_FILE = $(BUILD)/level_values.txt
LEVEL_VALUES := $(shell python3 scripts/level_values.py $(SIGNOFF_CONFIG) $(LEVEL_VALUES_FILE))
ifneq ($(.SHELLSTATUS),0)
$(error no constraint values for $(LEVEL) in $(SIGNOFF_CONFIG))
endif
$(foreach value,$(LEVEL_VALUES),$(eval export $(value)))
