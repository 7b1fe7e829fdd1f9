# The router runs the OpenROAD flow scripts in place of openroad, from the
# netlist that the synthesis script writes.
OPENROAD_EXE ?= /usr/local/bin/laypnr
SYNTH_NETLIST_FILES ?= $(CURDIR)/$(BUILD)/bcr/synth.v
