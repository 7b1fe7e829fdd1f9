# FUNCTIONAL ECO
# The frozen design's sources, scripts and routed database stay as release
# 1.1 built them. The ECO's changes to the sources are patches in eco/,
# applied in name order to a copy in build/eco1/src, whose RTL
# eco/design.json names. The ECO stage then edits release 1.1's database.
# The tool and the flow's paths come from mk/flow.mk, which must be read
# first.
ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_DESIGN = eco/design.json
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SOURCES := $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' -not -path '*/obj_dir/*' | sort)
ECO1_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')

INPUTS_eco1_src = $(ECO1_SOURCES) $(ECO1_PATCHES)
INPUTS_eco1_synth = $(ECO1_RTL) $(ECO1_DESIGN) $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth.mk

.PHONY: eco1-src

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
