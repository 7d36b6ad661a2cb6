# ============================================================================
# clock_insertion_tight_tolerance.sdc : forwarded clock tolerance below the lead
# ============================================================================
# expect: CLOCK INSERTION FAIL:.*fe_clk [-+]0\.[0-9]+ ns from the mean, over the 0\.001 ns tolerance
# The forwarded clocks lie more than 1 ps from the mean register arrival, so
# the check must fail. Only the tolerance is restated.
set forwarded_clock_tolerance 0.001
