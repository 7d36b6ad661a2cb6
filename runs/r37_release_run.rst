.. ============================================================================
.. r37_release_run.rst : clean make signoff of commit d904bd2, release 1.3
.. ============================================================================

==========================================
R37 Release run, commit d904bd2
==========================================

``make signoff NUM_THREADS=12`` was run on a clean clone of commit d904bd2,
with the lock beside it and an empty build folder, followed by ``make
handoff RUN=R37``. The commit holds release 1.3: the repaired RTL with
release 1.2's register-file change, the clock balance of run R34 and the
output hold of run R36. ``make signoff`` ended with status 0 after 75
minutes, and ``make handoff`` took 15 minutes.

Verdicts
========

::

    SIGNOFF PASS npd_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS npd_top: 31 passed; not applicable: frozen, rebuilt, faults

The lock was compared at both levels, and the record check held each
level's figures to ``runs/signoff.csv``. The GDS carry the sums below. The
partition's is that of releases 1.1 and 1.2, and the top's that of run R36.

=============================== ====================================================================
GDS                             SHA-256
=============================== ====================================================================
``npd_corr/npd_corr.gds``       17f70b3c295700e95fddcbbe9af1d125667bb9f5629d8960b3a2acc858b12829
``npd_top/npd_top.gds``         f09253bb0319d32c0ff3032dc0f9701bf4a6efff5cf26883725696fe03cb58e4
=============================== ====================================================================

Figures
=======

The main figures of the top are given below, in ns at the corner named.

=================================== ===================================
Figure                              ``npd_top``
=================================== ===================================
setup, func, slow / typ / fast      +0.142 / +1.350 / +2.023
hold, func, slow / typ / fast       +0.333 / +0.186 / +0.090
sign-off clock skew, func, slow     0.450 (``clk_ref``)
port skew, ``clk_main``, slow       0.064
clock slew, typ                     97.8 ps
static IR drop, VDD / VSS           0.35% / 0.40%
power at the workload, typ          117.2 mW (estimate)
synthesized cells                   10,851
mutants caught, all / control       29 of 30 / 16 of 20
line / branch coverage              100% / 99.3%
=================================== ===================================

The top's worst hold is the output hold of ``rpt_data[32]``. The partition
gave the figures of release 1.1: setup +0.118 ns (slow), hold +0.068 ns
(fast), 22,606 cells, IR drop 0.075%, mutants 29 of 30 and 17 of 20,
coverage 100% and 98.4%.

Own checks
==========

::

    XPROP PASS: 0 unknown samples on 31 control signals (4886 samples over 4890.9 ns, ...)
    SCAN PASS: 4 chains, lengths 485/485/485/482, longest 485 of 1100 (npd_corr)
    SCAN PASS: 9 chains, lengths 1266/1263/1266/1264/1266/1264/1266/1264/251, longest 1266 of 1300 (npd_top)
    FLAT TIMING PASS: setup WNS 0.169 ns, TNS 0.000 ns at slow, worst hold 0.068 ns (func and shift)
    PLL PINS PASS: setup 26.864 ns at slow, hold 0.173 ns, against 1.5 and 0.8 ns at REF_CLK,
        LOCK wires 7.618 ns inside their bound
    FORWARDED CLOCKS PASS: worst of slow and fast in ns: tone_setup 2.228, tone_hold 0.316,
        report_setup 1.438, report_hold 0.221, ready_setup 0.476, ready_hold 0.387
    CLOCK INSERTION PASS: slow: insertion 3.156 ns at late derate 1.05 (limit 5.1), clk_main skew
        0.578 ns derated with common path removed (limit 0.6), nominal spread 0.318 ns, fe_clk
        +0.070, ctl_clk +0.028 ns from the mean 2.840 ns (tolerance 0.200), 10301 sinks; fast:
        insertion 1.377 ns, skew 0.247 ns; typ: insertion 1.992 ns, skew 0.319 ns
    ANALOG PAIR PASS: drop 0.68 mV at 3.0 mA (limit 12.0), ... worst current density 3% of the LEF limit
    CASES PASS: 21 of 21 cases showed their expected outcome

Every own check passed, with every bad input, and ``signoff/pending`` is
empty.

Hand-off
========

``make handoff RUN=R37`` wrote 44 files from the judged databases, with a
clean tree, and its manifest is kept as ``runs/r37_handoff_manifest.txt``.
Both checks passed, and each of their bad inputs failed as it must:

::

    VIEWS PASS: 12 views, 5445 arcs, none kinder than flat timing by over 0.010 ns
    CHIP CONSTRAINTS PASS: 3 corners, 1020 relations timed at the pins with positive slack,
        none kinder than flat timing by over 0.002 ns
    CHIP result fast pass 340 relations on 85 pins, least setup slack 6.342 ns (rpt_ready rise),
        least hold slack 0.034 ns (rpt_data[47] fall), least pessimism -0.0004 ns
    CASES PASS: 3 of 3 cases showed their expected outcome
    CHIP CASES PASS: 3 of 3 cases showed their expected outcome

The least hold slack of the chip-level check at the fast corner is
+0.034 ns, against -0.011 ns on the layout of release run R35.

Not run
=======

The stricter antenna deck was not run. The tone input registers stay
where the placement puts them, up to 1.5 mm from their pins.
