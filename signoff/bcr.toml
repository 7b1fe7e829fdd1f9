include = "signoff/bcr.limits.toml"
design = "design.json"

[files]
synth = "build/bcr/synth.v"
def = "build/bcr/final.def"
gds = "build/bcr/final.gds"

# CONSTRAINT VALUES
# The level's periods, setup uncertainties and clk_core port budgets in
# func are set here and nowhere else: sign-off's timing sessions get them
# as the mode's variables, and the make include passes them to synthesis
# and the flow. constraints/bcr.sdc stops when one is missing. Shift's
# figures, the register port's and the ADC's budgets and the hold
# uncertainty are the same at every level and stand in the constraints.
[[mode]]
name = "func"
sdc = ["constraints/bcr_func.sdc"]
[mode.vars]
BCR_CORE_PERIOD = "12.5"              # clk_core period
BCR_REG_PERIOD = "40.0"               # clk_reg period
BCR_CORE_SETUP_UNCERTAINTY = "0.30"   # 2.4% of clk_core's period
BCR_REG_SETUP_UNCERTAINTY = "0.96"    # 2.4% of clk_reg's period
BCR_ADC_SETUP_UNCERTAINTY = "4.8"     # 2.4% of clk_adc's period, 16 of clk_core's
BCR_FWD_INPUT_MAX = "5.0"             # fwd_ input budget, 40% of clk_core's period
BCR_FWD_INPUT_MIN = "0.5"             # fwd_ input hold, 4%
BCR_FRAME_INPUT_MAX = "6.25"          # frm_ready input budget, 50%
BCR_FRAME_OUTPUT_MAX = "6.25"         # frm_ output budget, 50%
BCR_TRIGGER_OUTPUT_MAX = "5.0"        # trig_ output budget, 40%
BCR_SCAN_INPUT_MAX = "6.25"           # scan_in budget, 50% as the other ports

[[mode]]
name = "shift"
sdc = ["constraints/bcr_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lock-up latches and the scan_out gates are added after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-flop synchronizers"

# BANK PINS
[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the banks' Liberty limits address and mask slew to 0.04 ns (10 to 90%), which the kit's best driver beside a pin, a buf_12, meets at ff but not at ss (0.065 ns) or tt (0.045 ns), as scripts/bank_pin_limit.py derives from the kit's tables; the flow holds the pins to those limits and make measure-bank-slew measures them at each corner; the constraints' design limit is 1.5 ns"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches between the clock domains of a scan chain"

[[allow]]
what = "unread_input"
names = ["reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]", "reg_wdata[25]", "reg_wdata[24]"]
reason = "no register of the map has a writable field above bit 23, while the port is 32 bits wide by the requirements"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.request_level", "u_regs.acknowledge_level"]
gated_by = ["u_clocks.u_reg_in_reset_core.data_out", "u_clocks.u_core_in_reset_reg.data_out"]
modes = ["func"]
reason = "four-phase register handshake; each side's synchronizer is cleared synchronously by the other domain's reset level"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_core_reset.second_stage", "u_clocks.u_reg_reset.second_stage"]
modes = ["func"]
reason = "each domain's reset level, as a stretched level through two flops of the other domain, acts there as a synchronous clear"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.request_address", "u_regs.u_port.request_data", "u_regs.u_port.request_write"]
modes = ["func"]
reason = "address, write enable and write data are held from the request until the acknowledge falls, and the core loads them only at the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regs.u_port.reg_rdata"]
modes = ["func"]
reason = "read data are held from the core's acknowledge until the next access, and clk_reg loads them only when the synchronized acknowledge rises"

# POWER
# Release 1.3 draws at most 96 mW on the workload, 10% below release 1.2's
# 107.3 mW, and aims at 90 mW. The figure without the banks' estimate of
# 36 mW is recorded beside it.
[[goal]]
figure = "power_mw"
max = 96.0

[[goal]]
figure = "power_without_bank_estimate_mw"
value = "power_mw - 36.0"
