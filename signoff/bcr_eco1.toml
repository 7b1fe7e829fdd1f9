include = "signoff/bcr.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcr_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["build/eco1/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# FROZEN
# The ECO edits release 1.1's routed layout. Its ports, pins, outline,
# placement and clock tree stay, but for the cells that the patch takes
# out and the flops that it adds. Repair may size a cell of the release
# where the new size fits in its own place, which moves nothing.
[frozen]
start = "build/bcr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_*_",                                # synthesized gates of the replaced cones, swept
  "remap*",                             # gates that the release's repair rebuilt in those cones
  "rebuffer*",                          # the release's repair buffers in those cones
  "u_timing.acquire_count*",            # new flops on the timing unit's gated clock
]
reason = "the patch replaces the cones of the timing unit's integrator, whose old gates are swept, and adds the eleven flops of the acquisition count, which hang on a leaf of the existing tree"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lock-up latches and the scan_out gates are added after placement; the flops that the ECO adds stay out of the chains"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-flop synchronizers"

# BANK PINS
[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the banks' Liberty limits address and mask slew to 0.04 ns, which no kit cell meets; the constraints hold these pins to the design limit of 1.5 ns"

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

# ECO GOALS
# Sized to the stand-in patch, whose first run added 1,024 cells (952 cone
# cells, 9 flops and the repair's buffers), swept 645 and changed the wires
# of 3,256 nets, with about a fifth to spare. A new patch sets new bounds.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "nets_rerouted"
max = 2500

[[goal]]
figure = "cells_moved"
max = 0
