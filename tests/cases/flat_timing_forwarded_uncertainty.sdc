# ============================================================================
# flat_timing_forwarded_uncertainty.sdc : wide margins on the forwarded clocks
# ============================================================================
# expect: FORWARDED CLOCKS FAIL: tone_hold -[0-9.]+ ns at fast; report_setup -[0-9.]+ ns at slow
# Inter-clock uncertainty of 0.5 ns hold from fe_clk and 2.0 ns setup to
# ctl_clk only touches the tone and report paths timed from the port clocks,
# which have less slack than that, so both must fail.
set_clock_uncertainty -hold  0.5 -from [get_clocks fe_clk]   -to [get_clocks clk_main]
set_clock_uncertainty -setup 2.0 -from [get_clocks clk_main] -to [get_clocks ctl_clk]
