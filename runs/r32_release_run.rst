.. ============================================================================
.. r32_release_run.rst : clean make signoff of commit 0004caf, release 1.2
.. ============================================================================

==========================================
R32 Release run, commit 0004caf
==========================================

``make signoff NUM_THREADS=12`` was run on a clean clone of commit 0004caf,
with the lock beside it and an empty build folder, followed by
``make handoff RUN=R32``. The commit holds release 1.2 with the ECO stage
of stage run R31, which routes the plan's nets with every other routed net
held. The run rebuilt both levels from RTL, made the ECO on the rebuilt
top, judged ``npd_corr``, ``npd_top`` and ``npd_top-eco1`` and ran the own
checks of both tops. ``make signoff`` took 182 minutes and ended with status 2, because the
clock insertion check failed as listed below, and ``make handoff`` took 27
minutes.

Verdicts
========

::

    SIGNOFF PASS npd_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS npd_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS npd_top-eco1: 32 passed; not applicable: rebuilt, faults

    PASS  frozen       3 of 3 items passed, 275 s
    PASS  goals        7 of 7 items passed, 0 s

The lock was compared at every level, and the record check held each
level's figures to ``runs/signoff.csv`` (16 of 16 items each). On the ECO'd
top, ``frozen`` found the base layers, pins and outline unchanged against
release 1.1's final database, and ``goals`` gave 0 cells added, removed,
moved and resized and 41 nets routed again, the plan's count. The ECO
stage itself printed:

::

    ECO plan: 16 spare cells, 41 nets to route
    Held nets: 16425
    Router violations: 0

Base layers
===========

Both base GDS carry the SHA-256 sums of release run R27's manifest, so make
rebuilt release 1.1's databases unchanged.

=============================== ====================================================================
GDS                             SHA-256
=============================== ====================================================================
``npd_corr/npd_corr.gds``       17f70b3c295700e95fddcbbe9af1d125667bb9f5629d8960b3a2acc858b12829
``npd_top/npd_top.gds``         a336f6a52ea6507d13bdfd6470cd3456ed3d4495568f85bd2860a30bf4796464
``npd_top_eco1/npd_top.gds``    b495c5f8e66729b322931da1f7ebfe6ea95e395525bf1a6478500b5d0fdea00f
=============================== ====================================================================

Figures
=======

The main figures are given below, in ns at the corner named.

=================================== =========================== ===========================
Figure                              ``npd_top``                 ``npd_top-eco1``
=================================== =========================== ===========================
setup, func, slow / typ / fast      +0.344 / +1.667 / +2.233    +0.344 / +1.667 / +2.233
hold, func, slow / typ / fast       +0.297 / +0.181 / +0.097    +0.298 / +0.181 / +0.097
sign-off clock skew, func, slow     0.564 (``clk_ref``)         as ``npd_top``
port skew, ``clk_main``, slow       0.081                       0.081
clock slew, typ                     86.3 ps                     86.3 ps
static IR drop, VDD / VSS           0.35% / 0.40%               0.35% / 0.40%
power at the workload, typ          116.9 mW (estimate)         116.9 mW (estimate)
synthesized cells                   10,694                      10,719
mutants caught, all / control       29 of 30 / 16 of 20         29 of 30 / 16 of 20
line / branch coverage              100% / 99.2%                100% / 99.2%
=================================== =========================== ===========================

With the other nets held, the clock slew of the ECO'd top is that of the
base top (86.3 ps against 88.4 ps in release run R29). The partition gave
the figures of R27: setup +0.118 ns (slow), hold +0.068 ns (fast), 22,606
cells, 52.8% utilization, IR drop 0.075%, mutants 29 of 30 and 16 of 20,
coverage 100% and 98.4%. The cumulative antenna ratio of ``fanout8826``'s
input up to Metal4 is 121.5 against 199.7 before the ECO (the flow's
antenna report).

Own checks
==========

The own checks ran on both tops, with the bad inputs:

::

    XPROP PASS: 0 unknown samples on 31 control signals (4886 samples over 4890.9 ns, ...)   (both)
    SCAN PASS: 4 chains, lengths 485/485/485/482, longest 485 of 1100 (npd_corr)
    SCAN PASS: 9 chains, lengths 1265/1263/1266/1263/1266/1263/1266/1263/251, longest 1266 of 1300 (npd_top)   (both)
    floorplan check npd_corr: 6 passed, 0 failed
    floorplan check npd_top: 6 passed, 0 failed   (both)
    FLAT TIMING PASS: setup WNS 0.344 ns, TNS 0.000 ns at slow, worst hold 0.068 ns (func and shift)   (both)
    PLL PINS PASS: setup 26.309 ns at slow, hold 0.170 ns, ... LOCK wires 7.110 ns inside their bound
    PLL PINS PASS: setup 26.292 ns at slow, hold 0.170 ns, ... LOCK wires 7.088 ns inside their bound   (ECO)
    FORWARDED CLOCKS PASS: ... tone_setup 2.260, tone_hold 0.274, report_setup 1.300, report_hold 0.244,
        ready_setup 1.000, ready_hold 0.417
    FORWARDED CLOCKS PASS: ... tone_setup 2.260, tone_hold 0.274, report_setup 1.289, report_hold 0.231,
        ready_setup 0.999, ready_hold 0.417   (ECO)
    CLOCK INSERTION FAIL: clk_main skew 0.647 ns over 0.6, derated early 0.95 late 1.05 with the common
        path pessimism removed (latest u_tbuf1.u_sram.u_macro/A_CLK, earliest
        u_corr1/g_lane[0].u_lane.u_derotate.partial_qs_high[1]_reg/CLK) (slow: insertion 3.223 ns at
        late derate 1.05 (limit 5.1), ..., nominal spread 0.384 ns (0.385 ns with the ECO), fe_clk
        +0.004, ctl_clk +0.033 ns from the mean 2.849 ns (tolerance 0.200), 10293 sinks); fast:
        insertion 1.381 ns, skew 0.237 ns; typ: insertion 1.998 ns, skew 0.339 ns   (both)
    ANALOG PAIR PASS: drop 0.68 mV at 3.0 mA (limit 12.0), ... worst current density 3% of the LEF limit   (both)
    CASES PASS: 21 of 21 cases showed their expected outcome

Every own check passed on both tops but clock insertion, whose skew with
OCV misses by 47 ps as listed in ``signoff/pending``. Its fix, the tree's
balance, needs a base-layer release. The ECO moved no own-check figure by
more than 22 ps. The four-state simulation of the ECO'd top ran on the
patched RTL.

Hand-off
========

``make handoff RUN=R32`` compared every file with the judged record of the
ECO'd top, wrote 44 files and their manifest (``r32_handoff_manifest.txt``,
made by ``flow/common/handoff_manifest.sh``, tree clean), read the Liberty
views back and checked the chip-level constraints:

::

    VIEWS PASS: 12 views, 5445 arcs, none kinder than flat timing by over 0.010 ns
    CASES PASS: 3 of 3 cases showed their expected outcome
    CHIP CONSTRAINTS PASS: 3 corners, 1020 relations timed at the pins with positive slack, none
        kinder than flat timing by over 0.002 ns
    CHIP CASES PASS: 3 of 3 cases showed their expected outcome

The delivered GDS of the top is the ECO'd top's (``b495c5f8...``), and the
partition's is release 1.1's.

Not checked
===========

* The edited, stricter copy of the kit's antenna deck was not run, since
  it is no longer made (R27's record). The kit's deck in sign-off passed.
