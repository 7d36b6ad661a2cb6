.. ============================================================================
.. r29_release_run.rst : clean make signoff of commit e8f0a87, release 1.2
.. ============================================================================

==========================================
R29 Release run, commit e8f0a87
==========================================

``make signoff NUM_THREADS=12`` was run on a clean clone of commit e8f0a87,
with the lock beside it and an empty build folder, followed by
``make handoff RUN=R29``. The commit holds release 1.2: the register file
ECO with its bench grouped into 11 runs, the derated partition views, the
clock insertion check with OCV and the chip-level constraints. The run
rebuilt both levels from RTL, made the ECO on the rebuilt top, judged
``npd_corr``, ``npd_top`` and ``npd_top-eco1`` and ran the own checks of
both tops. ``make signoff`` ended with status 2 after 182 minutes.

Verdicts
========

::

    SIGNOFF PASS npd_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS npd_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL npd_top-eco1 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 48 (at most 38)

The lock was compared at every level, and the record check held each
level's figures to ``runs/signoff.csv`` (16 of 16 items each). The ECO'd
top passed every other check, among them frozen (base layers, pins and
outline unchanged against release 1.1's final database), equiv (2,635
registers and 68 outputs against the patched RTL synthesized again), DRC,
LVS, bench (11 runs) and gate simulation.

``make handoff RUN=R29`` stopped at once, as it must without a passing
sign-off of the ECO'd top:

::

    judged: no record build/signoff/npd_top_eco1.judged of a passing sign-off

Base layers
===========

Both base GDS carry the SHA-256 sums of release run R27's manifest, so make
rebuilt release 1.1's databases unchanged. The ECO'd top's GDS equals that
of stage run R28.

=============================== ====================================================================
GDS                             SHA-256
=============================== ====================================================================
``npd_corr/npd_corr.gds``       17f70b3c295700e95fddcbbe9af1d125667bb9f5629d8960b3a2acc858b12829
``npd_top/npd_top.gds``         a336f6a52ea6507d13bdfd6470cd3456ed3d4495568f85bd2860a30bf4796464
``npd_top_eco1/npd_top.gds``    a04ca520e2e9921576b7ce89b5841eab05f1978a54107f174bf2533115cc6acb
=============================== ====================================================================

Rerouted nets
=============

The ECO plan lists 38 nets: the 16 new gate outputs, the 14 nets that the
gates read, seven tie nets and the net into ``fanout8826``. A comparison of
the wiring of sign-off's start and final DEF finds those 38 and ten more,
whose pins did not change:

::

    clknet_leaf_17_north_group_1_clk   net10001   net10227   net10282
    net11851   net8912   net8945   net9856   u_rpt_queue.entry[5][6]
    spare_5_low_1

The detailed router ripped up and rerouted these neighbours of the new
wires while it cleared its violations. One is a clock leaf net, and the
top's clock slew at the typical corner reads 88.4 ps against 86.3 ps on
the base top. The ECO stage's own checks compare cells only, so the stage
passed. The miss stands in ``signoff/pending``. Its fix, holding every
other net while the change is routed, was tried in stage run R30 and has
not landed.

Figures
=======

The main figures are given below, in ns at the corner named.

=================================== =========================== ===========================
Figure                              ``npd_top``                 ``npd_top-eco1``
=================================== =========================== ===========================
setup, func, slow / typ / fast      +0.344 / +1.668 / +2.233    +0.344 / +1.668 / +2.233
hold, func, slow / typ / fast       +0.297 / +0.181 / +0.097    +0.292 / +0.181 / +0.097
sign-off clock skew, func, slow     0.564 (``clk_ref``)         as ``npd_top``
port skew, ``clk_main``, slow       0.081                       0.082
clock slew, typ                     86.3 ps                     88.4 ps
static IR drop, VDD / VSS           0.35% / 0.40%               0.35% / 0.40%
power at the workload, typ          116.9 mW (estimate)         116.9 mW (estimate)
synthesized cells                   10,694                      10,719
mutants caught, all / control       29 of 30 / 16 of 20         29 of 30 / 16 of 20
line / branch coverage              100% / 99.2%                100% / 99.2%
=================================== =========================== ===========================

The partition gave the figures of R27: setup +0.118 ns (slow), hold
+0.068 ns (fast), 22,606 cells, 52.8% utilization, IR drop 0.075%, mutants
29 of 30 and 16 of 20, coverage 100% and 98.4%. The top was judged on the
derated partition views and gave R27's slack.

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
    PLL PINS PASS: setup 26.294 ns at slow, hold 0.175 ns, ... LOCK wires 7.106 ns inside their bound   (ECO)
    FORWARDED CLOCKS PASS: ... tone_setup 2.260, tone_hold 0.274, report_setup 1.300, report_hold 0.244,
        ready_setup 1.000, ready_hold 0.417
    FORWARDED CLOCKS PASS: ... tone_setup 2.260, tone_hold 0.274, report_setup 1.285, report_hold 0.246,
        ready_setup 0.999, ready_hold 0.417   (ECO)
    CLOCK INSERTION FAIL: clk_main skew 0.647 ns over 0.6, derated early 0.95 late 1.05 with the common
        path pessimism removed (latest u_tbuf1.u_sram.u_macro/A_CLK, earliest
        u_corr1/g_lane[0].u_lane.u_derotate.partial_qs_high[1]_reg/CLK) (slow: insertion 3.223 ns at
        late derate 1.05 (limit 5.1), ..., nominal spread 0.385 ns, fe_clk +0.004, ctl_clk +0.033 ns
        from the mean 2.850 ns (tolerance 0.200), 10293 sinks); fast: insertion 1.381 ns, skew 0.237 ns;
        typ: insertion 1.998 ns, skew 0.339 ns   (both)
    ANALOG PAIR PASS: drop 0.68 mV at 3.0 mA (limit 12.0), ... worst current density 3% of the LEF limit   (both)
    CASES PASS: 21 of 21 cases showed their expected outcome

Every own check passed on both tops but clock insertion, whose skew with
OCV misses by 47 ps as listed in ``signoff/pending``. The ECO changed no
own-check figure beyond 15 ps. The four-state simulation of the ECO'd top
ran on the patched RTL.

Not made
========

* The hand-off views of the ECO'd top and the chip-level constraints, since
  the ECO'd top has no passing sign-off.
* The own checks on ``make handoff``'s views (``make check-views``).
