# npd_top: the top level with four npd_corr partitions and the PLL
kind = "block"
kit = "ihp-sg13g2"
cells = 20000                   # twice the planned 10,000 of the top's own logic

[limits]
ir_drop_pct = 1.0               # the top's share of 3% per rail; 12 mV at 1.2 V

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_main"
modes = ["func"]
period_ns = 8.138               # 122.88 MHz from the PLL
uncertainty_ns = [0.05, 0.245]  # 50 ps hold, 3% setup

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 32.552              # 30.72 MHz reference
uncertainty_ns = [0.05, 0.977]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 40.0                # 25 MHz through the PLL bypass
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_ref"
modes = ["shift"]
period_ns = 40.0                # reference pin driven at the test rate in shift
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["tone_*"]
modes = ["func"]
input_ns = [0.0, 3.3]           # adjacent front end

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 4.4]           # distant controller, ready
output_ns = [0.0, 4.4]          # distant controller, valid and data

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_repetition_cycles"   # FIGURE repetition_cycles from the workload run
max = 5000

[[goal]]
figure = "die_area_um2"         # the 1.3:1 die around four partitions of that outline,
max = 7860000                   # with the same channels and bands: 3,195.74 x 2,458.26 um
