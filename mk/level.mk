# LEVELS
# bcr, with its nine banks, builds in build/. The register-file derivative
# bcr_rf has the same top module and builds from its own design file and
# flow settings in build/bcr_rf/, under its own flow design name, so that
# both levels build from one checkout without sharing a result.
LEVEL ?= bcr
ifeq ($(LEVEL),bcr)
BUILD = build
DESIGN_JSON = design.json
SIGNOFF_CONFIG = signoff/bcr.toml
FLOW_CONFIG_FILE = flow/config.mk
FLOW_NAME = bcr
BANKS = 9
LEVEL_FLOW_FILES =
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
else
$(error LEVEL must be bcr or bcr_rf, not $(LEVEL))
endif
export LEVEL
