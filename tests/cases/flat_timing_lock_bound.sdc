# ============================================================================
# flat_timing_lock_bound.sdc : LOCK wires bounded to 0.5 ns
# ============================================================================
# expect: PLL PINS FAIL:.*func/slow LOCK to u_reset_ctl.u_lock_main_sync.sampled_reg/D -[0-9.]+ ns;.*func/slow LOCK to u_reset_ctl.u_lock_ref_sync.sampled_reg/D -[0-9.]+ ns
# The wire from u_pll/LOCK to both synchronizers takes about 0.8 ns at the
# slow corner, so a bound of 0.5 ns in place of the SDC's must fail on both.
suppress_msg 1554
set_max_delay 0.5 -ignore_clock_latency -from [get_pins u_pll/LOCK]
unsuppress_msg 1554
