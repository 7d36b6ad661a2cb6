.. ============================================================================
.. r27_release_run.rst : clean make signoff of commit 631f4b7, release 1.1
.. ============================================================================

==========================================
R27 Release run, commit 631f4b7
==========================================

``make signoff NUM_THREADS=12`` was run on a clean clone of commit 631f4b7,
with the lock beside it and an empty build folder, followed by
``make handoff RUN=R27``. The run holds the changes of release 1.1:
timing-driven placement at the top, clock balance by buffer stages, the grid
kept out of the PLL keep-out, the one-sided views and the new own checks.
It repeats run R25, whose two bad inputs missed their outcome, with both
cases mended (``r25_release_run.rst``). The flow and the sign-off command
read the same files as in R25.

Verdicts
========

::

    SIGNOFF PASS npd_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The lock was compared at both levels and both die-area goals passed.
``make signoff`` ended with status 0 after 161 minutes.

Figures
=======

The main figures are given below, in ns at the corner named, against release
run R22.

=================================== =========================== ===========================
Figure                              R22                         R27
=================================== =========================== ===========================
``npd_corr``, every figure          as below                    equal to R22
partition setup / hold              +0.118 (slow) / +0.068      +0.118 / +0.068 (fast)
top setup, func, slow / typ / fast  +0.105 / +1.286 / +1.952    +0.344 / +1.668 / +2.233
top hold, func, slow / typ / fast   +0.342 / +0.189 / +0.079    +0.297 / +0.181 / +0.097
top setup, shift, slow / typ / fast +21.370 / +21.913 / +22.216 +21.106 / +21.761 / +22.123
top hold, shift, slow / typ / fast  +0.342 / +0.189 / +0.100    +0.298 / +0.181 / +0.097
TNS, every mode and corner          0                           0
top clock latency / skew (sign-off) 3.203 / 0.317               3.293 / 0.564
top port skew                       0.172                       0.177
top clock slew, typ                 83.4 ps                     86.3 ps
top static IR drop, VDD / VSS       0.24% / 0.29%               0.35% / 0.40%
top power at the workload, typ      116.0 mW (estimate)         116.9 mW (estimate)
top cell area                       315,433 um2                 316,495 um2
DRC, router violations              0, 0                        0, 0
flat setup (slow) / hold (fast)     +0.078 / +0.068             +0.344 / +0.068
flat insertion / skew, slow         3.137 / 0.308 (no derate)   3.223 (late 1.05) / 0.384
flat skew, fast                     not measured                0.137
clock delay cells                   present                     0
=================================== =========================== ===========================

The partition was rebuilt from the same inputs as in R22 and gave the same
figures. The top's setup rose with timing-driven placement, as in stage run
R23, whose flow figures R27 repeats exactly (placement -6.039 ns before
repair and -0.060 ns after, clock tree stage +0.177 ns, global route
-0.192 ns, final +0.344 ns). The top's static drop rose because the PLL's
supply feeds now cross the keep-out to the first TopMetal2 pair north of
it. Sign-off's top clock skew is taken over the top's own 2,663 clock pins
with the partitions as abstracts, and rose with the new balance, which
targets the partitions' own mean latency.

Own checks
==========

::

    XPROP PASS: 0 unknown samples on 31 control signals (4886 samples over 4890.9 ns, ...)
    SCAN PASS: 4 chains, lengths 485/485/485/482, longest 485 of 1100 (npd_corr)
    SCAN PASS: 9 chains, lengths 1265/1263/1266/1263/1266/1263/1266/1263/251, longest 1266 of 1300 (npd_top)
    floorplan check npd_corr: 6 passed, 0 failed
    floorplan check npd_top: 6 passed, 0 failed
    FLAT TIMING PASS: setup WNS 0.344 ns, TNS 0.000 ns at slow, worst hold 0.068 ns (func and shift)
    PLL PINS PASS: setup 26.309 ns at slow, hold 0.170 ns, against 1.5 and 0.8 ns at REF_CLK,
        LOCK wires 7.110 ns inside their bound
    FORWARDED CLOCKS PASS: worst of slow and fast in ns: tone_setup 2.260, tone_hold 0.274,
        report_setup 1.300, report_hold 0.244, ready_setup 1.000, ready_hold 0.417;
        derate early 0.95 late 1.05, uncertainty setup 0.245 hold 0.050 ns
    CLOCK INSERTION PASS: slow: insertion 3.223 ns at late derate 1.05 (limit 5.1), skew 0.384 ns
        (limit 0.6), fe_clk +0.004, ctl_clk +0.033 ns from the mean 2.849 ns (tolerance 0.200),
        10293 sinks; fast: insertion 1.381 ns ..., skew 0.137 ns ..., fe_clk -0.055, ctl_clk +0.002 ns
        from the mean 1.246 ns ...; typ: insertion 1.998 ns ..., skew 0.182 ns ..., fe_clk -0.048,
        ctl_clk +0.003 ns from the mean 1.818 ns ...
    ANALOG PAIR PASS: drop 0.68 mV at 3.0 mA (limit 12.0), avdd 0.1128 ohm, avss 0.1128 ohm,
        worst current density 3% of the LEF limit (avdd TopMetal1)
    CASES PASS: 20 of 20 cases showed their expected outcome

The clock insertion check found no delay cell on ``clk_main`` or
``clk_ref``. The flat worst setup path ends at ``bank1_data[11]_reg/D``, and
the flat worst hold is a partition grid SRAM's ``A_DIN[24]`` at the fast
corner, equal to the partition alone.

LOCK bound
==========

The bound of one ``clk_main`` period on the wires from ``u_pll/LOCK`` to the
first stages of both synchronizers, from the flat timing check at the slow
corner (``func_slow.lock.rpt``):

::

    Startpoint: u_pll/LOCK (internal pin)
    Endpoint: u_reset_ctl.u_lock_main_sync.sampled_reg
      0.000 ^ u_pll/LOCK (pll_122m88)
      0.116 ^ wire11576/X (sg13g2_buf_8)
      0.280 ^ wire10374/X (sg13g2_buf_8)
      0.453 ^ wire10373/X (sg13g2_buf_8)
      0.635 ^ wire10372/X (sg13g2_buf_8)
      0.800 ^ wire10371/X (sg13g2_buf_8)
      0.816 ^ u_reset_ctl.u_lock_main_sync.sampled_reg/D (sg13g2_dfrbpq_1)
      8.138 max_delay, -0.196 library setup time, 7.942 data required time
      7.126 slack (MET)

    Startpoint: u_pll/LOCK (internal pin)
    Endpoint: u_reset_ctl.u_lock_ref_sync.sampled_reg
      (same five buffers, arrival 0.816)
      8.138 max_delay, -0.211 library setup time, 7.927 data required time
      7.110 slack (MET)

At the fast corner the slacks are 7.728 and 7.721 ns. Both first stages stay
excused from the flow's constraint check, since the timer lists them under
"There are 4 unconstrained endpoints" and sign-off refuses both forms that
would clear it ("set_input_delay on an inner pin replaces the paths that
reach it" for an input delay from a virtual clock, and a clock on the pin
for want of a period limit).

Stricter antenna deck
=====================

The top's GDS of R27 has the same SHA-256 as R25's, and so has the
partition's. The stricter copy of the kit's antenna deck, in which a diode
reached only through a higher metal protects nothing, ran on R25's top GDS
with the partitions merged in 23 minutes and marked one gate, the input of
the repair buffer ``fanout8826`` in the north band (net ``net11469``):

::

    Ant.b_Metal4: Max. ratio of cumulative Metal4 area to connected Gate area
        (without protection diode) = 200.0.   200.405829183 at (2182.14, 2340.42 to 2342.84)

The same gate is marked again from Metal5 to TopMetal2 with the same
cumulative ratio. The kit's own deck in sign-off passes it, and it is left
as it is.

These stricter-deck runs, here and in earlier records, used an edited copy
of the kit's antenna deck that was never committed. They audit a check that
sign-off makes, cannot be repeated from the repository, and are no longer
made. The gate's ratios are read from the flow's own antenna report since
release 1.2, whose ECO routed the net again (199.7 to 121.5 up to Metal4 in
release run R32).

Mutants
=======

Sign-off caught 29 of 30 mutants and 16 of 20 in control logic at each
level. The survivors are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Why the sign-off bench passes
   * - ``npd_corr`` 9
     - lane clock gate's test enable inverted
     - The lane clock runs while idle, which no port shows. The bound
       lane-clock checker of ``tb/run.sh`` fails on it
       (``tests/cases/mutant_lane_clock.patch``).
   * - ``npd_corr`` 92
     - bit 1 of ``doppler_count`` inverted in its increment
     - The count steps 0, 3, 2, 1, 4 and is only compared with 4, while the
       Doppler phase advances on its own, so the output is unchanged.
   * - ``npd_corr`` 96
     - ``res_valid`` of the result arbiter never reset
     - The flop takes a 0 or is reloaded before use while the reset lasts
       (reason first given in run R09).
   * - ``npd_corr`` 100
     - the peak picker's ``closing`` hold path stuck at 0
     - Its valid runs for 480 consecutive steps, and ``closing`` clears on
       the last, so the hold path is never taken.
   * - ``npd_corr`` 105
     - coherent write enable of bank 0 stuck at 1
     - The extra writes land on fold steps or outside the grid, and every
       word written in a fold is rewritten in group 0 before it is read.
       The bound grid checker fails on it
       (``tests/cases/mutant_coherent_write.patch``).
   * - ``npd_top`` 4
     - ``coherent_write`` stuck at 1 in one lane
     - As ``npd_corr`` 105.
   * - ``npd_top`` 98
     - ``busy`` held at 1 through its first terms
     - As ``npd_corr`` 9, the lane clock never stops.
   * - ``npd_top`` 102
     - ``sample_fold`` stuck at 0 in ``coherent_write``
     - The coherent grid is also written in folds, as ``npd_corr`` 105.
       This is the change of ``mutant_coherent_write.patch``.
   * - ``npd_top`` 103, 104
     - ``broadcast_valid`` and ``product_valid`` never reset
     - As ``npd_corr`` 96.

The survivors that the ports cannot show are caught only by checkers bound
inside the design, which the sign-off bench may not hold, so sign-off's
figures are unchanged from R22. The reasons given for 92, 96, 100, 103 and
104 rest on reading the RTL, not on a proof.

Hand-off
========

``make handoff RUN=R27`` compared every file with the judged record, wrote
41 files and their manifest (``r27_handoff_manifest.txt``, made by
``flow/common/handoff_manifest.sh``; the tree shows as modified because
``--record`` rewrote ``runs/signoff.csv``) and read the Liberty views back,
in 13 minutes:

::

    VIEWS PASS: 12 views, 5445 arcs, none kinder than flat timing by over 0.010 ns
    CASE check_views_missing_arc.edit: as expected: VIEWS FAIL: npd_corr_func_slow (case_npd_corr_func_slow.lib):  ...
    CASE check_views_no_ocv.edit: as expected: VIEWS FAIL: npd_corr_func_slow (case_npd_corr_func_slow.lib): 218 a ...
    CASE check_views_unstated_tones.edit: as expected: VIEWS FAIL: npd_top_func_slow (npd_top_func_slow.lib): 0 ar ...
    CASES PASS: 3 of 3 cases showed their expected outcome

