.. ============================================================================
.. r36_top_output_hold.rst : release 1.3 top with its output ports held
.. ============================================================================

==============================================
R36 Release 1.3 top with its output ports held
==============================================

Run R36 restarted the top of run R34 at its ECO stage with commit d904bd2,
whose hold plan also takes output ports (``ECO_HOLD_PORTS``), then made the
final stage and the GDS at 6 threads (8 minutes), judged the top with
``--record``, ran the own checks and wrote the hand-off (``make handoff
RUN=R36``) to run its view and chip-level constraint checks. The
partition's ECO stage ran again because the shared plan script changed,
and made the same five delay cells, so its database is unchanged.

Before, the plan left every output port alone:

::

    Hold rpt_data[23]                               0.061 ns, driven by a port, left alone

It now puts a delay cell ahead of the port buffer of each output under the
target of 0.10 ns at the fast corner. Eight ``rpt_data`` bits took one,
and the plan made 58 hold cells against 50:

::

    Hold rpt_data[23]                               0.061 ns, sg13g2_dlygate4sd1_1     0.135 ns on trial
    Hold rpt_data[38]                               0.094 ns, sg13g2_dlygate4sd1_1     0.163 ns on trial

The figures before and after are given below, in ns.

========================================== ============ ============
Figure                                     R34          R36
========================================== ============ ============
sign-off setup, ``func`` slow              +0.144       +0.142
sign-off hold, ``func`` fast               +0.046       +0.090
flat setup, slow                           +0.170       +0.169
flat hold, fast                            +0.054       +0.068
report hold at ``ctl_clk``, fast           +0.176       +0.221
chip-level least hold slack, fast          -0.011       +0.034
derated ``clk_main`` skew, slow            0.578        0.578
========================================== ============ ============

::

    SIGNOFF PASS npd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    VIEWS PASS: 12 views, 5445 arcs, none kinder than flat timing by over 0.010 ns
    CHIP CONSTRAINTS PASS: 3 corners, 1020 relations timed at the pins with positive slack,
        none kinder than flat timing by over 0.002 ns
    CASES PASS: 21 of 21 cases showed their expected outcome

The hand-off's manifest names a modified tree, because the documents were
being edited. The run is not a release, and release run R37 repeats it
from a clean clone.
