# SYNTHESIS
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

SYNTH_DIR ?= build/bcr
SYNTH_SDC ?= constraints/bcr_func.sdc
SYNTH_LANES ?=
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_BANK_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: synth eqcheck

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): build/stamps/synth.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) "$(SYNTH_LANES)" \
	  $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the resolved folder with its inputs in in/ below it.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(SYNTH_DIR)/eqcheck
EQ_WALL_S ?= 1800

eqcheck: $(SYNTH_NETLIST) $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top bcr --lib $(SYNTH_CELL_LIB) --lib $(SYNTH_BANK_LIB) --threads 8 \
	  $(if $(SYNTH_LANES),-G LANES=$(SYNTH_LANES)) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.found $(SYNTH_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQ_DIR)/ref.log; exit 1)
	cp $(EQ_NETLIST) $(EQ_DIR)/in/synth.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	python3 tools/eqcheck_job.py --top bcr --reference in/ref.v --netlist in/synth.v --stages in/stages \
	  --findings $(EQ_DIR)/in/ref.found --lib $(SYNTH_CELL_LIB) --lib $(SYNTH_BANK_LIB) \
	  --clock clk_core --clock clk_reg --hold scan_en=0 --wall $(EQ_WALL_S) --threads 8 -o $(EQ_DIR)/job.yaml
	cd -P $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict|error' eqcheck.out; exit $$status
