.. ============================================================================
.. r34_top_clock_balance.rst : release 1.3 top with the late window at 0.10
.. ============================================================================

==============================================
R34 Release 1.3 top with late groups balanced
==============================================

Run R34 restarted the top of run R33 at its ECO stage with the clock
balance of commit 91da06d (late window 0.10 ns, fast guard 0.15 ns), then
made the final stage and the GDS at 12 threads (4 minutes), judged the top
with ``--record`` and ran the own checks.

The stage took 31 edits, against 23 in R33. The late items now end within
0.08 ns of the target at the slow corner:

::

      item                 sinks     slow     fast     slow     fast
                                            before             after
      south_group_1           88    0.192    0.066   -0.020   -0.131
      south_group_2           44    0.185    0.059   -0.020   -0.136
      south_group_3           22    0.227    0.082    0.015   -0.117
      south_group_4           11    0.076   -0.048    0.076   -0.048
      u_tbuf1_clock            1    0.593    0.334    0.072   -0.125
      u_tbuf0_clock            1    0.110   -0.033    0.003   -0.132

The figures before and after are given below, in ns.

=================================== ============ ============
Figure                              R33          R34
=================================== ============ ============
flow final setup, slow              +0.166       +0.166
flow final hold, fast               +0.068       +0.068
sign-off setup, ``func`` slow       +0.129       +0.144
sign-off hold, ``func`` fast        +0.040       +0.046
flat setup, slow                    +0.162       +0.170
flat hold, fast                     +0.054       +0.054
clock insertion, late derated       3.260        3.156
derated ``clk_main`` skew, slow     0.682        0.578
nominal spread, slow                0.417        0.318
derated skew, fast                  0.247        0.247
=================================== ============ ============

::

    SIGNOFF PASS npd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    CLOCK INSERTION PASS: slow: insertion 3.156 ns at late derate 1.05 (limit 5.1), clk_main skew
        0.578 ns derated with common path removed (limit 0.6), nominal spread 0.318 ns, fe_clk
        +0.070, ctl_clk +0.028 ns from the mean 2.840 ns (tolerance 0.200), 10301 sinks; fast:
        insertion 1.377 ns ..., clk_main skew 0.247 ns ...

Every own check passed with its bad inputs, so the pending row of the skew
was removed. The run is not a release: it reuses R33's databases up to the
routed top, and release run R35 repeats the whole build from a clean clone.
