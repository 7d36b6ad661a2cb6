.. ============================================================================
.. r25_release_run.rst : make signoff of commit ab9a69d, two bad inputs missed
.. ============================================================================

==========================================
R25 Release run, commit ab9a69d
==========================================

``make signoff NUM_THREADS=12`` was run on a clean clone of commit ab9a69d,
with the lock beside it and an empty build folder, followed by
``make handoff RUN=R25``. Both levels passed sign-off and every own check
passed on the final databases, but two of the own checks' 20 bad inputs did
not show their outcome, so ``make signoff`` ended with status 2 and the run
is not the release.

Verdicts
========

::

    SIGNOFF PASS npd_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures are given in the record of release run R27, which repeated the
run (``r27_release_run.rst``).

Bad inputs
==========

::

    CASES FAIL: 2 of 20 cases did not show their expected outcome

::

    CASE flat_timing_forwarded_uncertainty.sdc: NOT as expected (status 1, wanted /FORWARDED CLOCKS FAIL:
        tone_setup ... ready_setup -[0-9.]+ ns at slow; .../): ... FORWARDED CLOCKS FAIL: tone_setup -0.495 ns
        at slow; tone_hold -0.176 ns at fast; report_setup -0.455 ns at slow; report_hold -0.206 ns at fast;
        ready_hold -0.133 ns at fast; (worst of slow and fast in ns: ..., ready_setup 0.245, ...)

The case adds inter-clock uncertainty that must fail each of the six
forwarded-clock relations once. Its 1.0 ns on the ``rpt_ready`` setup
relation was set against release 1.0's slack. Timing-driven placement took
that relation's slack at the slow corner from +0.424 ns (run R22) to
+1.000 ns, so the relation kept +0.245 ns. Commit
45d97b0 sets 1.5 ns, and the case then failed every relation on R25's own
databases:

::

    FORWARDED CLOCKS FAIL: tone_setup -0.495 ns at slow; tone_hold -0.176 ns at fast; report_setup -0.455 ns
        at slow; report_hold -0.206 ns at fast; ready_setup -0.255 ns at slow; ready_hold -0.133 ns at fast; ...
    CASES PASS: 1 of 1 cases showed their expected outcome

The keep-out case moved the first clock delay cell of the south feed into
the keep-out, and the clock now has none:

::

    FAIL  setup       tests/cases/floorplan_keepout_cell.tcl did not apply: no instance clock_delay_0

Commit 631f4b7 moves the first clock balance stage instead, and the case
then failed the keep-out item on R25's top as it must:

::

    CASE floorplan_keepout_cell.tcl: as expected: floorplan check npd_top: 0 passed, 1 failed
    CASES PASS: 1 of 1 cases showed their expected outcome

A repeat of the run at commit 45d97b0 (R26), started before the second case
was seen, was stopped in the partition's route stage.
