read_verilog -sv tests/scan/sky130_clock_gate.v
read_verilog -sv -formal rtl/bcr_clock_gate.sv rtl/bcr_crc16.sv rtl/bcr_dec8b10b.sv rtl/bcr_frame_fifo.sv
read_verilog -sv -formal rtl/bcr_framer.sv build/mutant/bcr_framer_mutant.sv tests/mutant/framer_miter.sv
prep -top framer_miter
flatten
connect -set original_frame_state u_original.frame_state
connect -set original_byte_count u_original.byte_count
connect -set mutant_frame_state u_mutant.frame_state
connect -set mutant_byte_count u_mutant.byte_count
chformal -lower

# START FROM RESET
# Both copies start in the state that three cycles of reset leave. A register that
# the reset does not set keeps no start value, so the proof covers every one.
sim -clock clk -resetn rst_n -rstlen 3 -n 2 -w framer_miter

# The clock gate latches start at 0 in both copies. While clk is low they follow
# their input, so a start at 1 is the same state reached one step later in reset.
setattr -set init 1'b0 w:*.u_gate.gate.enable

# CLOCKS AS LOGIC
clk2fflogic
setundef -undriven -anyseq
opt -full
techmap
opt -fast
memory_map -formal
formalff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit build/mutant/framer_mutant.aig
