include = "signoff/bcr.toml"

# CLOCK GATES
# Each gate that never opens, and the write port's gate without the edge
# after a write, must fail a testbench run that passes without it. The
# patches come from scripts/gate_faults.py. Each fault runs the whole
# testbench, about four minutes, so they stand in this configuration of
# their own, which make gate-faults runs.
[[fault]]
patch = "tests/faults/gate_bank_clock_gate.patch"
fails = "bench"
# The testbench reads the history banks through the canceller, which does
# not show the unknown read that a port left selected gives, so the bank
# wrapper's own test must catch that one.
[[fault]]
patch = "tests/faults/gate_bank_write_last.patch"
command = "make bank-check"
says = "BANK FAIL"
[[fault]]
patch = "tests/faults/gate_ec_step_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_ec_sum_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_ec_tree_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_eq_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_eq_dfe_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_eq_ffe_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_eq_line_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_frame_fifo_entry_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_framer_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_regs_counter_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_regs_latch_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_regs_read_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_regs_settings_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_regs_tap_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_timing_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_timing_loop_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_timing_partial_clock_gate.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/gate_timing_sample_clock_gate.patch"
fails = "bench"

# REGISTER-FILE WORDS
# A word's gate is the storage's only write enable, so a gate stuck open
# or closed changes the stored words, and the bank's own test catches it.
[[fault]]
patch = "tests/faults/regfile_word_gate_open.patch"
command = "make regfile-check"
says = "REGFILE FAIL"
[[fault]]
patch = "tests/faults/regfile_word_gate_closed.patch"
command = "make regfile-check"
says = "REGFILE FAIL"
# The read multiplexer on the read address before its register hands a
# lane word j one cycle early.
[[fault]]
patch = "tests/faults/regfile_read_timing.patch"
command = "make regfile-check"
says = "REGFILE FAIL"

# SURVIVORS
# The latch copy's condition stuck at 1 survived sign-off's mutant draw on
# a copy without test=latency_sweep, since the testbench takes its ratio of
# two copies far apart. The register map's own test catches it.
[[fault]]
patch = "tests/faults/regs_latch_condition.patch"
command = "make regs-check"
says = "REGS FAIL"
