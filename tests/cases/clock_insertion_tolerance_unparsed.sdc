# ============================================================================
# clock_insertion_tolerance_unparsed.sdc : forwarded clock tolerance not a number
# ============================================================================
# expect: CLOCK INSERTION FAIL: cannot run: .*forwarded_clock_tolerance .* is 'fast', not a positive number
# The check reads the tolerance as a number of ns and must stop when the
# line holds anything else.
set forwarded_clock_tolerance fast
