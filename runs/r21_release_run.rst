.. ============================================================================
.. r21_release_run.rst : clean make signoff of commit edd0ae4
.. ============================================================================

==========================================
R21 Release run, commit edd0ae4
==========================================

``make signoff NUM_THREADS=12`` was run on a clean clone of commit edd0ae4,
with the lock beside it and an empty build folder, followed by
``make handoff RUN=R21``. The sign-off took 121 minutes and the hand-off 6.
Both levels gave ``SIGNOFF PASS`` with the lock compared, and every own
check passed on the design. The run still failed: two of the own checks'
bad-input cases did not show their expected outcome, so ``make signoff``
and ``make handoff`` both ended with status 2.

Verdicts
========

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS npd_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 748 s
    PASS  drc          3 of 3 items passed, 2126 s
    SIGNOFF PASS npd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's databases and views equal those of run R18 (the same
commit of the flow for this level, 12 threads), and so do its figures. The
top went through the flow of R19 and the clock rebalance of R20 and gave the
same figures as that stage run.

Own checks
==========

::

    XPROP PASS: 0 unknown samples on 31 control signals
    SCAN PASS: 4 chains, lengths 485/485/485/482, longest 485 of 1100 (npd_corr)
    SCAN PASS: 9 chains, lengths 1265/1263/1266/1263/1266/1263/1266/1263/251, longest 1266 of 1300 (npd_top)
    floorplan check npd_corr: 6 passed, 0 failed
    floorplan check npd_top: 6 passed, 0 failed
    FLAT TIMING PASS: setup WNS 0.078 ns, TNS 0.000 ns at slow, worst hold 0.068 ns (func and shift)
    PLL PINS PASS: setup 27.016 ns at slow, hold 0.160 ns, against 1.5 and 0.8 ns at REF_CLK
    FORWARDED CLOCKS PASS: tone hold 0.252 ns at fast from fe_clk, report setup 1.291 ns at slow to ctl_clk
    CLOCK INSERTION PASS: insertion 3.137 ns (limit 5.1), skew 0.308 ns (limit 0.6), fe_clk -0.037,
        ctl_clk -0.001 ns from the mean 2.825 ns (tolerance 0.200), 10293 sinks
    ANALOG PAIR PASS: drop 0.68 mV at 3.0 mA (limit 12.0)
    CASE clock_insertion_tight_tolerance.sdc: NOT as expected (status 0, wanted /CLOCK INSERTION
        FAIL:.*fe_clk -0\.[0-9]+ ns from the mean, over the 0\.050 ns tolerance/)
    CASES FAIL: 1 of 15 cases did not show their expected outcome

The hand-off wrote every view and the views' check passed:

::

    VIEWS PASS: 12 views, 3360 arcs within 2% of their clock's period
    CASE check_views_missing_arc.edit: NOT as expected (status 126, wanted /VIEWS FAIL:.*lacking in the view/)

Diagnosis and fix
=================

The tight-tolerance case restates the forwarded clock tolerance as 0.05 ns
and expects ``fe_clk`` to exceed it. It was written when ``fe_clk`` led the
mean by 0.141 to 0.165 ns. After the rebalance it lies 0.037 ns from the
mean, inside 0.05 ns, so the check rightly passed. The case now restates
1 ps, which any offset exceeds.

The views' case runs ``scripts/check_views.sh`` directly, and the file had
no execute permission, so the shell refused it (status 126). The file is
now executable.

Both cases were run again on this run's databases and views and showed
their FAIL (commit 0de0e3f):

::

    CASE clock_insertion_tight_tolerance.sdc: as expected: CLOCK INSERTION FAIL: fe_clk -0.037 ns
        from the mean, over the 0.001 ns tolerance
    CASE check_views_missing_arc.edit: as expected: VIEWS FAIL: npd_corr_func_slow
        (case_npd_corr_func_slow.lib): 0 arcs over the limit, 2 lacking in the view, 0 only in the view

Since the run's own targets ended with a failure, it does not declare the
design signed off, and the release run was made again from commit 0de0e3f.
