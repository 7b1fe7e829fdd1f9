POPPY ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
DESIGN_JSON ?= design.json

# DESIGN AND BENCH, AS DESIGN.JSON NAMES THEM
design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); v = d$(1); print(" ".join(map(str, v)) if isinstance(v, list) else v)')
SIM_RTL ?= $(call design_field,["files"])
SIM_BENCH ?= $(call design_field,["bench"]["files"])
SIM_BENCH_TOP ?= $(call design_field,["bench"]["top"])
SIM_PERIOD_NS ?= $(call design_field,["clocks"][0]["period_ns"])
SIM_DEFINES ?= $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)"))["bench"].get("defines", {}); print(" ".join("'"'"'-D%s=%s'"'"'" % item for item in d.items()))')

# MODELS
# Kit cells from the PDK's functional Verilog, read as a library so that only
# the cells in use are elaborated.
SIM_KIT_VERILOG ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MODELS ?= tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
SIM_LIBRARIES = -v $(SIM_KIT_VERILOG)/primitives.v -v $(SIM_KIT_VERILOG)/sky130_fd_sc_hd.v

POPPY_FLAGS = --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED) -DFUNCTIONAL -DUNIT_DELAY= $(SIM_DEFINES)

# FOUR-STATE X CHECK
# Each run is a bench run named as design.json names it, such as
# test=reset_core or test=stalls,seed=2. A run passes only with exit 0, the
# bench's BENCH PASS and the checker's summary with edges seen in both
# domains and no unknown output.
XCHECK_RUNS ?= test=reset_core test=reset_reg
XCHECK_CHECKER ?= tb/bcr_xcheck.sv
XCHECK_DIR ?= $(BUILD)/xcheck

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@failed=0; \
	for run in $(XCHECK_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(XCHECK_DIR)/$$run.log; \
	  $(POPPY) sim $(POPPY_FLAGS) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(XCHECK_CHECKER) $(SIM_LIBRARIES) \
	    --top $(SIM_BENCH_TOP) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  summary=$$(grep '^XCHECK clk_core edges' $$log | tail -n 1); \
	  if [ $$code -ne 0 ]; then \
	    reason="the simulator exited with $$code"; \
	  elif [ -z "$$summary" ]; then \
	    reason="no checker summary"; \
	  elif ! echo "$$summary" | awk '$$4 > 0 && $$7 > 0 && $$9 == 0 { ok = 1 } END { exit !ok }'; then \
	    reason="$$summary"; \
	  elif grep -q 'BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then \
	    reason="the bench did not pass"; \
	  else \
	    reason=""; \
	  fi; \
	  if [ -n "$$reason" ]; then \
	    failed=1; \
	    echo "xcheck $$run: FAIL ($$reason), see $$log"; \
	    grep -m 5 'XCHECK unknown' $$log; \
	  else \
	    echo "xcheck $$run: pass ($$summary)"; \
	  fi; \
	done; \
	exit $$failed

# BANK WRITE CLOCK
# The bank wrapper with its gated write clock is written and read back in
# four states as a history bank is, against a reference. It passes only
# with exit 0 and BANK PASS.
BANK_CHECK_DIR ?= $(BUILD)/bank
BANK_CHECK_FILES = rtl/bcr_clock_gate.sv rtl/bcr_bank.sv $(SIM_MODELS) tests/bank/bcr_bank_tb.sv

.PHONY: bank-check
bank-check:
	@mkdir -p $(BANK_CHECK_DIR)
	@$(POPPY) sim --timescale 1ns/1ps --threads 2 --seed $(SIM_SEED) -DFUNCTIONAL -DUNIT_DELAY= $(BANK_CHECK_FILES) \
	  $(SIM_LIBRARIES) --top bcr_bank_tb > $(BANK_CHECK_DIR)/bank.log 2>&1; \
	status=$$?; \
	grep -E 'BANK (PASS|FAIL|MISMATCH)' $(BANK_CHECK_DIR)/bank.log | tail -n 3; \
	if [ $$status -ne 0 ] || ! grep -q 'BANK PASS' $(BANK_CHECK_DIR)/bank.log; then \
	  echo "bank-check: FAIL, see $(BANK_CHECK_DIR)/bank.log"; exit 1; \
	fi

# REGISTER MAP LATCH
# The register map alone, with the latch command given at many phases and
# every copy read back, in four states. It passes only with exit 0 and
# REGS PASS.
REGS_CHECK_FILES = rtl/bcr_sync.sv rtl/bcr_clock_gate.sv rtl/bcr_reg_port.sv rtl/bcr_regs.sv tests/regs/bcr_regs_latch_tb.sv

.PHONY: regs-check
regs-check:
	@mkdir -p $(BANK_CHECK_DIR)
	@$(POPPY) sim --timescale 1ns/1ps --threads 2 --seed $(SIM_SEED) -DFUNCTIONAL -DUNIT_DELAY= $(REGS_CHECK_FILES) \
	  $(SIM_LIBRARIES) --top bcr_regs_latch_tb > $(BANK_CHECK_DIR)/regs.log 2>&1; \
	status=$$?; \
	grep -E 'REGS (PASS|FAIL|MISMATCH)' $(BANK_CHECK_DIR)/regs.log | tail -n 3; \
	if [ $$status -ne 0 ] || ! grep -q 'REGS PASS' $(BANK_CHECK_DIR)/regs.log; then \
	  echo "regs-check: FAIL, see $(BANK_CHECK_DIR)/regs.log"; exit 1; \
	fi

# REGISTER-FILE BANK
# The register-file bank and the macro wrapper side by side on the same
# traffic, for both write clocks, compared in four states on every read.
# That pass needs exit 0 and REGFILE PASS. A second pass with
# +planted_address drives a write and a read above word 15, and needs exit
# 1, the end of the planted run and both address assertions' messages.
REGFILE_CHECK_DIR ?= $(BANK_CHECK_DIR)
REGFILE_CHECK_FILES = rtl/bcr_clock_gate.sv rtl/bcr_bank.sv rtl/bcr_register_file.sv $(SIM_MODELS) \
  tests/regfile/bcr_register_file_tb.sv
REGFILE_CHECK_SIM = $(POPPY) sim --timescale 1ns/1ps --threads 2 --seed $(SIM_SEED) -DFUNCTIONAL -DUNIT_DELAY= \
  $(REGFILE_CHECK_FILES) $(SIM_LIBRARIES) --top bcr_register_file_tb

.PHONY: regfile-check
regfile-check:
	@mkdir -p $(REGFILE_CHECK_DIR)
	@$(REGFILE_CHECK_SIM) > $(REGFILE_CHECK_DIR)/regfile.log 2>&1; \
	status=$$?; \
	grep -m 3 'REGFILE MISMATCH' $(REGFILE_CHECK_DIR)/regfile.log; \
	grep -E 'REGFILE (PASS|FAIL)' $(REGFILE_CHECK_DIR)/regfile.log; \
	if [ $$status -ne 0 ] || ! grep -q 'REGFILE PASS' $(REGFILE_CHECK_DIR)/regfile.log; then \
	  echo "regfile-check: FAIL, see $(REGFILE_CHECK_DIR)/regfile.log"; exit 1; \
	fi
	@log=$(REGFILE_CHECK_DIR)/regfile_planted.log; \
	$(REGFILE_CHECK_SIM) +planted_address > $$log 2>&1; \
	status=$$?; \
	grep -m 1 'REGFILE ADDRESS write' $$log; \
	grep -m 1 'REGFILE ADDRESS read' $$log; \
	if [ $$status -ne 1 ] || ! grep -q '^REGFILE PLANTED' $$log || \
	   ! grep -q 'REGFILE ADDRESS write' $$log || ! grep -q 'REGFILE ADDRESS read' $$log; then \
	  echo "regfile-check: FAIL, the planted addresses were not flagged (exit $$status), see $$log"; exit 1; \
	fi; \
	echo "regfile-check: planted write and read above word 15 flagged (exit $$status)"
