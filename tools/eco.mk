# SYNTHESIS AND EQUIVALENCE OF AN ECO
# The patched RTL goes through synth.mk's own script and checks, with the
# ECO's design description, folder and stamp. mk/eco.mk sets the ECO1_
# names and must be read first. The sub-make decides by the stamp, and the
# netlist keeps its date when nothing changed.
ECO1_SYNTH_SETTINGS = SYNTH_DESIGN=$(ECO1_DESIGN) SYNTH_DIR=$(ECO1_DIR) SYNTH_STAMP=$(STAMPS)/eco1_synth.sha

.PHONY: eco1-synth eco1-eqcheck eco1-eqcheck-final

ifeq ($(ECO1_PATCHES),)
eco1-synth eco1-eqcheck eco1-eqcheck-final:
	@echo "$@: eco/ holds no patch, so there is no functional ECO"
else

eco1-synth: $(ECO1_SRC)/.patched
	$(MAKE) --no-print-directory synth $(ECO1_SYNTH_SETTINGS)

eco1-eqcheck: eco1-synth
	$(MAKE) --no-print-directory eqcheck $(ECO1_SYNTH_SETTINGS)

# The routed netlist of the ECO against the patched RTL, with the ECO
# synthesis's stages as hints.
eco1-eqcheck-final: eco1-synth
	$(MAKE) --no-print-directory eqcheck-flow $(ECO1_SYNTH_SETTINGS) \
	  EQ_ODB=$(ECO1_FINAL_ODB) EQ_FLOW_DIR=$(ECO1_DIR)/eqcheck_final
endif
