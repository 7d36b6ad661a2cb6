.. ============================================================================
.. r33_top_base_layers.rst : first build of the release 1.3 top
.. ============================================================================

=============================================
R33 First build of the release 1.3 top
=============================================

Run R33 built both levels from RTL in an empty build folder, with the
repaired sequencer, tone input, reset control and status copy and release
1.2's register-file change in ``rtl/``. The partition ran ``make
LEVEL=npd_corr VIEW_SOURCE=8_final.odb gds views derated-views`` at 8
threads (17.5 minutes) and the top ``make LEVEL=npd_top gds`` at 10 threads
(27 minutes). Both levels were then judged with ``--record`` and the own
checks were run.

Results
=======

The partition's GDS carries release 1.1's SHA-256 sum (17f70b3c...), since
none of its inputs changed. The top placed, built its tree and routed
without trouble:

::

    Total          1846452        211900           11.48%             0 /  0 /  0
    Router violations: 0
    SIGNOFF PASS npd_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The flow's figures by stage are given below, setup at the slow corner and
hold at the fast corner, in ns.

=================================== ========= ========= =========
Stage                               Setup     TNS       Hold
=================================== ========= ========= =========
clock tree, after repair            +0.014    0         -0.083
global route, after repair          -0.093    -1.675    -0.076
extraction, ahead of the ECO        -0.199    -5.270    -0.079
final, after the ECO                +0.166    0         +0.068
sign-off, ``func``                  +0.129    0         +0.040
=================================== ========= ========= =========

Sign-off's worst hold is the output hold of ``rpt_data[23]`` at the fast
corner. The synthesized top holds 10,851 cells against release 1.1's
10,694, for the interlock, ``REVISION``, the loss mark and the hold
counter.

Every own check passed but clock insertion. The bad inputs' results of
this run were not kept, since R34 ran them again on its own layout.

::

    FLAT TIMING PASS: setup WNS 0.162 ns, TNS 0.000 ns at slow, worst hold 0.054 ns (func and shift)

The clock insertion check read:

::

    CLOCK INSERTION FAIL: clk_main skew 0.682 ns over 0.6, derated early 0.95 late 1.05 with the
        common path pessimism removed (latest south_data[45]_reg/CLK, earliest
        u_corr1/g_lane[0].u_lane.u_derotate.partial_qs_high[1]_reg/CLK) (slow: insertion 3.260 ns
        ..., nominal spread 0.417 ns, ...)

Diagnosis
=========

The ECO stage measures each clock group of the top on the extracted routes
against the partitions' mean latency and moves only groups outside its
windows. Its table showed three south groups and the tone buffer SRAM 1
late, all inside the late window of 0.25 ns:

::

      item                 sinks     slow     fast     slow     fast
                                            before             after
      south_group_1           88    0.192    0.066    0.192    0.066
      south_group_2           44    0.185    0.059    0.185    0.059
      south_group_3           22    0.227    0.082    0.227    0.082
      u_tbuf1_clock            1    0.593    0.334    0.201   -0.008

The latest of these against the earliest partition flop sets the derated
skew. Taking a balance stage (about 0.12 ns at slow) out of ``u_tbuf1``'s
chain would have moved its scaled fast offset to about -0.13 ns, which the
fast guard of -0.05 ns refused, although the fast corner's skew was
0.247 ns against 0.6.

Fix
===

``flow/npd_top/eco_clock.tcl`` now takes stages out of any group more than
0.10 ns late at the slow corner, and its fast guard is a band of 0.15 ns
on the scaled fast offset. Run R34 repeats the ECO stage with it.
