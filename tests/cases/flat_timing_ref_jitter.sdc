# ============================================================================
# flat_timing_ref_jitter.sdc : reference clock with 31 ns of setup jitter
# ============================================================================
# expect: PLL PINS FAIL:.*func/slow setup
# An uncertainty of 31 ns on clk_ref leaves less than the PLL's 1.5 ns setup
# in the 32.552 ns period, so the PLL control pins must fail setup.
set_clock_uncertainty -setup 31.0 [get_clocks clk_ref]
