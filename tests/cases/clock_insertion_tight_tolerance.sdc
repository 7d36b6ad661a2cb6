# ============================================================================
# clock_insertion_tight_tolerance.sdc : forwarded clock tolerance below the lead
# ============================================================================
# expect: CLOCK INSERTION FAIL:.*fe_clk -0\.[0-9]+ ns from the mean, over the 0\.050 ns tolerance
# The forwarded clocks lead the mean register arrival by more than 0.05 ns,
# so the check must fail on both ports. Only the tolerance is restated.
set forwarded_clock_tolerance 0.05
