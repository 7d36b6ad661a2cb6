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
