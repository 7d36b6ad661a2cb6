# npd_corr: the hardened correlator partition, four copies in npd_top
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                   # twice the planned 17,000

[limits]
ir_drop_pct = 2.0               # the partition's share of 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_main"
modes = ["func"]
period_ns = 8.138               # 122.88 MHz
uncertainty_ns = [0.05, 0.245]  # 50 ps hold, 3% setup

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 40.0                # 25 MHz through the PLL bypass
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "die_area_um2"         # the die at which the routed partition is 52% utilized:
max = 1360000                   # 1,421.28 x 956.34 um, two cell rows below the 51.3% die of 963.90 um
