# SYNTHESIS
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# SYNTH_DESIGN, SYNTH_DIR and SYNTH_STAMP let another design description,
# such as an ECO's, use the same script and checks in a folder of its own.
SYNTH_DESIGN ?= $(DESIGN_JSON)
SYNTH_DIR ?= $(BUILD)/bcr
SYNTH_STAMP ?= $(STAMPS)/synth.sha
SYNTH_SDC ?= constraints/bcr_synth.sdc
SYNTH_LANES ?=
SYNTH_THREADS ?= 8
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SYNTH_DESIGN)"))["files"]))')
SYNTH_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_BANK_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: synth eqcheck

synth: $(SYNTH_NETLIST)

# A netlist equal byte for byte to the last one keeps the last one's date,
# and the stamp takes that date too, so that the layout is not redone for
# a change of the inputs that leaves the netlist as it was.
$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)
	if [ -f $@ ]; then cp -p $@ $@.last; else rm -f $@.last; fi
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) "$(SYNTH_LANES)" \
	  $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	if grep -m 5 'SDC-002' $(SYNTH_DIR)/synth.log; then echo "$@: a constraint was not applied"; rm -f $@; exit 1; fi
	if [ -f $@.last ] && cmp -s $@ $@.last; then \
	  touch -r $@.last $@ $(SYNTH_STAMP); echo "$@: the same netlist as before, its date kept"; \
	fi; rm -f $@.last

# EQUIVALENCE
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the resolved folder with its inputs in in/ below it.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(SYNTH_DIR)/eqcheck
EQ_WALL_S ?= 1800
EQ_LIBS = --lib $(SYNTH_CELL_LIB) --lib $(SYNTH_BANK_LIB)

# Reference in folder $(1), with more options $(2)
define eq_reference
gatesyn ref --top bcr $(EQ_LIBS) --threads $(SYNTH_THREADS) $(if $(SYNTH_LANES),-G LANES=$(SYNTH_LANES)) $(2) \
  -o $(1)/in/ref.v --findings $(1)/in/ref.found $(SYNTH_RTL) > $(1)/ref.log 2>&1 \
  || (tail -20 $(1)/ref.log; exit 1)
endef

# Proof of the job in folder $(1)
define eq_prove
cd -P $(1) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -E 'Verdict|error' eqcheck.out; exit $$status
endef

eqcheck: $(SYNTH_NETLIST) $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(call eq_reference,$(EQ_DIR))
	cp $(EQ_NETLIST) $(EQ_DIR)/in/synth.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	python3 tools/eqcheck_job.py --top bcr --reference in/ref.v --netlist in/synth.v --stages in/stages \
	  --findings $(EQ_DIR)/in/ref.found $(EQ_LIBS) \
	  --clock clk_core --clock clk_reg --hold scan_en=0 --wall $(EQ_WALL_S) --threads $(SYNTH_THREADS) -o $(EQ_DIR)/job.yaml
	$(call eq_prove,$(EQ_DIR))

# NETLIST OF THE FLOW
# laypnr writes the netlist of a flow database, after global placement
# unless EQ_STAGE names another (6_final for the routed design). The proof
# holds scan_en at 0, and the chain outputs, which the RTL ties to 0 and
# the flow gates with scan_en, come off both sides. test_mode stays free,
# so that the port buffer which the scan script puts on it is proved too.
include $(CURDIR)/tools/flow.mk
EQ_STAGE ?= 3_3_place_gp
EQ_ODB ?= $(BUILD)/flow/results/sky130hd/$(FLOW_NAME)/base/$(EQ_STAGE).odb
EQ_FLOW_DIR ?= $(SYNTH_DIR)/eqcheck_$(EQ_STAGE)
EQ_SCAN_OUTPUTS = scan_out
EQ_FLOW_HOLD ?= scan_en=0

.PHONY: eqcheck-flow
eqcheck-flow: $(EQ_ODB)
	rm -rf $(EQ_FLOW_DIR)
	mkdir -p $(EQ_FLOW_DIR)/in
	ODB=$(EQ_ODB) NETLIST=$(EQ_FLOW_DIR)/netlist.v $(OPENROAD_EXE) -exit -no_init -threads 4 \
	  scripts/write_netlist.tcl > $(EQ_FLOW_DIR)/netlist.log 2>&1 || (tail -20 $(EQ_FLOW_DIR)/netlist.log; exit 1)
	$(call eq_reference,$(EQ_FLOW_DIR),$(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)))
	cp -r $(SYNTH_DIR)/stages $(EQ_FLOW_DIR)/in/stages
	python3 tools/eqcheck_job.py --top bcr --reference in/ref.v --netlist in/netlist.v \
	  --netlist-source $(EQ_FLOW_DIR)/netlist.v $(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)) \
	  --stages in/stages --findings $(EQ_FLOW_DIR)/in/ref.found $(EQ_LIBS) \
	  --clock clk_core --clock clk_reg $(addprefix --hold ,$(EQ_FLOW_HOLD)) \
	  --wall $(EQ_WALL_S) --threads $(SYNTH_THREADS) -o $(EQ_FLOW_DIR)/job.yaml
	$(call eq_prove,$(EQ_FLOW_DIR))

# AGAINST AN EARLIER RELEASE
# The synthesized netlist against the RTL of an earlier release (EQ_RELEASE,
# a commit), with registers paired by their behaviour and each clock gate
# read as its function. The history banks' write clocks are gated by
# design, so a copy of the netlist with those pins on clk_core is proved.
# It runs for up to an hour and is not part of make check.
EQ_RELEASE ?= fbe85d0
EQ_RELEASE_DIR ?= $(SYNTH_DIR)/eqcheck_release
EQ_RELEASE_WALL_S ?= 3600

.PHONY: eqcheck-release
eqcheck-release: $(SYNTH_NETLIST)
	rm -rf $(EQ_RELEASE_DIR)
	mkdir -p $(EQ_RELEASE_DIR)/in $(EQ_RELEASE_DIR)/release
	git archive $(EQ_RELEASE) rtl design.json | tar -x -C $(EQ_RELEASE_DIR)/release
	cd $(EQ_RELEASE_DIR)/release && gatesyn ref --top bcr $(EQ_LIBS) --threads $(SYNTH_THREADS) \
	  -o ../in/ref.v --findings ../in/ref.found \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  > ../ref.log 2>&1 || (tail -20 ../ref.log; exit 1)
	python3 scripts/bypass_bank_clocks.py $(SYNTH_NETLIST) $(EQ_RELEASE_DIR)/in/netlist.v
	python3 tools/eqcheck_job.py --top bcr --reference in/ref.v --netlist in/netlist.v \
	  --findings $(EQ_RELEASE_DIR)/in/ref.found $(EQ_LIBS) --clock clk_core --clock clk_reg --hold scan_en=0 \
	  --wall $(EQ_RELEASE_WALL_S) --threads $(SYNTH_THREADS) -o $(EQ_RELEASE_DIR)/job.yaml
	$(call eq_prove,$(EQ_RELEASE_DIR))
