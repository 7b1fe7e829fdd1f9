kind = "block"
kit = "sky130hd"
cells = 76000                       # twice the 38,000-cell estimate: bcr_rf's
                                    # 35,579 synthesized cells and the
                                    # restructuring that the 10 ns clock needs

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
# 4.0 Gb/s grade: clk_core at line rate / 40, clk_adc = clk_core / 16.
# Setup uncertainty is 2.4% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk_adc*"]
modes = ["func"]
period_ns = 160.0
uncertainty_ns = [0.05, 3.84]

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
period_ns = 10.0
uncertainty_ns = [0.05, 0.24]

# PORTS
# clk_core budgets keep their fraction of the period; the register port
# and the ADC keep their own timing.
[[timing.port]]
name = ["fwd_*"]
modes = ["func"]
input_ns = [0.4, 4.0]

[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [10.0, 90.0]             # from the clk_adc pin's rising edge
against = "pin"

[[timing.port]]
name = ["frm_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["trig_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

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


# OUTLINE
# Fixed at the grade's RTL freeze, which is bcr_rf's RTL. 48% of the
# 513,593 um2 of cells placed at 10 ns, at 1.6:1 and with the derivative's
# core margins, is a core of 1,308.4 x 817.8 um in a die of 1.1154e6 um2;
# the goal leaves 1.3% for the cells that a designed placement adds.
[[goal]]
figure = "die_area_um2"
max = 1.13e6
