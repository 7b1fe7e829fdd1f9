kind = "block"
kit = "sky130hd"
cells = 72000                       # twice the 36,000-cell estimate: release 1.3's
                                    # 27,900 synthesized cells and about 8,000 for
                                    # nine 16-word register files in place of the banks

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "met4"                  # signals on met1 to met4
top_supply_layer = "met5"           # grid on met4 and met5

# CORNERS
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# CLOCKS
# Setup uncertainty is 2.4% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_adc*"]
modes = ["func"]
period_ns = 200.0
uncertainty_ns = [0.05, 4.8]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.96]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.30]

# PORTS
[[timing.port]]
name = ["fwd_*"]
modes = ["func"]
input_ns = [0.5, 5.0]

[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [10.0, 90.0]             # from the clk_adc pin's rising edge
against = "pin"

[[timing.port]]
name = ["frm_*"]
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

[[timing.port]]
name = ["trig_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]              # 20% of the 50 ns shift period
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["clk_core", "clk_reg"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["clk_adc"]
load_ff = 50

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

# GOALS
[[goal]]
figure = "bench_cycles_per_sample"  # FIGURE cycles_per_sample, workload run
max = 16

# Outline fixed at the derivative's RTL freeze from its first placement,
# 48% and 1.6:1: core 1,272.4 x 794.2 um in a die of 1,292.6 x 816.0 um
[[goal]]
figure = "die_area_um2"
max = 1.055e6
