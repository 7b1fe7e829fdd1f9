# MUTANT PROOF
# The framer with byte_count left out of reset is proved equal to the framer
# from reset. MUTANT_REGISTER and MUTANT_RESET_VALUE make other mutants, such as
# frame_state left out of reset, which must fail. The proof script reads
# and writes build/mutant by name.
MUTANT_DIR = build/mutant
MUTANT_REGISTER ?= byte_count
MUTANT_RESET_VALUE ?=
MUTANT_COPY = $(MUTANT_DIR)/bcr_framer_mutant.sv
MUTANT_MODEL = $(MUTANT_DIR)/framer_mutant.aig

.PHONY: mutant-proof
mutant-proof:
	mkdir -p $(MUTANT_DIR)
	python3 scripts/framer_mutant.py rtl/bcr_framer.sv --register $(MUTANT_REGISTER) \
	  $(if $(MUTANT_RESET_VALUE),--reset-value "$(MUTANT_RESET_VALUE)") --module bcr_framer_mutant -o $(MUTANT_COPY)
	TMPDIR=/tmp yosys -ql $(MUTANT_DIR)/model.log tests/mutant/framer_mutant.ys
	TMPDIR=/tmp yosys-abc -c 'read_aiger $(MUTANT_MODEL); fold; strash; print_stats; dprove' > $(MUTANT_DIR)/proof.log 2>&1
	grep -E 'equivalent|asserted' $(MUTANT_DIR)/proof.log
	grep -q 'Networks are equivalent' $(MUTANT_DIR)/proof.log
