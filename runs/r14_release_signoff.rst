.. ============================================================================
.. r14_release_signoff.rst : clean make signoff of commit 8ef5081
.. ============================================================================

==========================================
R14 Clean sign-off run, commit 8ef5081
==========================================

``make signoff NUM_THREADS=8`` was run on a clean clone of commit 8ef5081 in
a folder of its own, with an empty build folder. It rebuilt both levels from
RTL to GDS, ECO stage included, ran ``signoff`` on each and then the own
checks. It took 137 minutes and ended with status 0.

The clone had no lock folder beside it, so the lock comparison was not
applicable and each level passed one item fewer than its stage-by-stage run
(R07 with 29, R13 with 30 when recorded). A run that declares sign-off must
be made with the lock present, so this run is kept as evidence of a clean
rebuild and not as the sign-off of record. The outline changed after it.

The verdict lines are given below.

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    SIGNOFF PASS npd_corr: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    N/A   lock         there is no ../shared/lock, so nothing was compared
    SIGNOFF PASS npd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The own checks' verdict lines are given below.

::

    XPROP PASS: 0 unknown samples on 31 control signals (4886 samples over 4890.9 ns, ...)
    SCAN PASS: 9 chains, lengths 1265/1263/1266/1263/1266/1263/1266/1263/251, longest 1266 of 1300 (npd_top)
    FLAT TIMING PASS: setup WNS 0.201 ns, TNS 0.000 ns at slow, worst hold 0.008 ns (func and shift)
    PLL PINS PASS: setup 26.942 ns at slow, hold 0.109 ns, against 1.5 and 0.8 ns at REF_CLK
    CLOCK INSERTION PASS: insertion 3.314 ns (limit 5.1), skew 0.513 ns (limit 0.6), fe_clk -0.165,
        ctl_clk -0.113 ns from the mean 2.842 ns, 10159 sinks
    ANALOG PAIR PASS: drop 0.68 mV at 3.0 mA (limit 12.0), ...
    CASES PASS: 8 of 8 cases showed their expected outcome

Its figures equal those of R07 and R13: top setup +0.236 ns and hold
+0.106 ns, flat hold +0.008 ns, 4,876 cycles a repetition, power 115.53 mW.

Not checked in this run: the lock comparison (no lock folder), the partition's
``goals`` and ``levels`` items (no goal had a bound then), the scan flush's
comparison of stitched and netlist flop counts, and the floorplan check on
the top's final database. Both own checks were added after it.
