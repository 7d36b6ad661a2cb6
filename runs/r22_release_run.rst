.. ============================================================================
.. r22_release_run.rst : clean make signoff of commit 0de0e3f, release 1.0
.. ============================================================================

==========================================
R22 Release run, commit 0de0e3f
==========================================

``make signoff NUM_THREADS=12`` was run on a clean clone of commit 0de0e3f,
with the lock beside it and an empty build folder, followed by
``make handoff RUN=R22``. The commit differs from R21's only in two own
check cases and a file mode, so the flow and sign-off read the same inputs,
and every figure equals R21's.

Verdicts
========

::

    SIGNOFF PASS npd_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The lock was compared at both levels and both die-area goals passed.

Figures
=======

The main figures are given below, in ns at the corner named.

=================================== =========================== ===========================
Figure                              ``npd_corr``                ``npd_top``
=================================== =========================== ===========================
die (um)                            1,421.28 x 956.34           3,195.84 x 2,458.26
die area, goal (um2)                1,359,227 of 1,360,000      7,856,206 of 7,860,000
utilization, specification's        52.8%                       --
setup, func, slow / typ / fast      +0.118 / +1.259 / +1.894    +0.105 / +1.286 / +1.952
hold, func, slow / typ / fast       +0.258 / +0.142 / +0.068    +0.342 / +0.189 / +0.079
setup, shift, slow / typ / fast     +13.273 / +13.917 / +14.233 +21.370 / +21.913 / +22.216
hold, shift, slow / typ / fast      +0.258 / +0.142 / +0.068    +0.342 / +0.189 / +0.100
TNS, every mode and corner          0                           0
clock latency / skew (sign-off)     1.870 / 0.295               3.203 / 0.317
port skew                           0.144                       0.172
clock slew, typ                     118.4 ps                    83.4 ps
static IR drop, VDD / VSS           0.075% / 0.074%             0.24% / 0.29%
power at the workload, typ          20.9 mW (estimate)          116.0 mW (estimate)
DRC, router violations              0, 0                        0, 0
=================================== =========================== ===========================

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
    CASES PASS: 15 of 15 cases showed their expected outcome

``make signoff`` ended with status 0 after 118 minutes.

The stricter copy of the kit's antenna deck, in which a diode reached only
through a higher metal protects nothing, found no marker on R21's top GDS
with the partitions merged (23 minutes). The sign-off command reads no
antenna values for the partition's inputs, so that run stands in for that
part of the rule. R22's top GDS has the same SHA-256 as R21's.

Hand-off
========

``make handoff RUN=R22`` compared every file with the judged record, wrote
41 files and their manifest (``r22_handoff_manifest.txt``, made by
``flow/common/handoff_manifest.sh``; the tree shows as modified because
``--record`` rewrote ``runs/signoff.csv``) and read the Liberty views back,
in 9 minutes:

::

    VIEWS PASS: 12 views, 3360 arcs within 2% of their clock's period
    CASE check_views_missing_arc.edit: as expected: VIEWS FAIL: npd_corr_func_slow
        (case_npd_corr_func_slow.lib): 0 arcs over the limit, 2 lacking in the view, 0 only in the view
    CASES PASS: 1 of 1 cases showed their expected outcome

CI passed on commit 0de0e3f (16 of 16 steps, 804 s).
