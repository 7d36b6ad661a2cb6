# ============================================================================
# flat_timing_forwarded_uncertainty.sdc : wide margins on the forwarded clocks
# ============================================================================
# expect: FORWARDED CLOCKS FAIL: tone_setup -[0-9.]+ ns at slow; tone_hold -[0-9.]+ ns at fast; report_setup -[0-9.]+ ns at slow; report_hold -[0-9.]+ ns at fast; ready_setup -[0-9.]+ ns at slow; ready_hold -[0-9.]+ ns at fast;
# Inter-clock uncertainty between clk_main and the port clocks touches only
# the six relations timed from fe_clk and ctl_clk. Each value exceeds that
# relation's slack at one corner by 0.1 to 0.5 ns, so every relation must
# fail exactly once.
set_clock_uncertainty -setup 3.0 -from [get_clocks fe_clk]   -to [get_clocks clk_main]
set_clock_uncertainty -hold  0.5 -from [get_clocks fe_clk]   -to [get_clocks clk_main]
set_clock_uncertainty -setup 2.0 -from [get_clocks clk_main] -to [get_clocks ctl_clk]
set_clock_uncertainty -hold  0.5 -from [get_clocks clk_main] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup 1.5 -from [get_clocks ctl_clk]  -to [get_clocks clk_main]
set_clock_uncertainty -hold  0.6 -from [get_clocks ctl_clk]  -to [get_clocks clk_main]
