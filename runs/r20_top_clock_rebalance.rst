.. ============================================================================
.. r20_top_clock_rebalance.rst : top clock groups rebalanced in the ECO
.. ============================================================================

==========================================
R20 Top clock groups rebalanced by ECO
==========================================

Run R19 left two own checks failing on the routed top: flat setup at
-0.017 ns on ``rpt_ready`` to ``u_rpt_queue.count[1]``, and flat skew at
0.636 ns. The band trees are balanced in the clock tree stage on placement
estimates. Measured again on R19's extraction, each group's mean nominal
arrival at the slow corner moved away from the 2.781 ns that the tree was
built to (partition pins at 1.307 ns plus the middle of the partition's own
clock paths, 1.332 to 1.617 ns):

::

    item                 sinks   before   target
    north_group_7          247    2.688    2.781
    north_group_5           62    2.716    2.781
    north_group_3           32    2.711    2.781
    u_tbuf1_clock            1    3.297    2.781
    fe_clk                   1    2.679    2.781

The report queue's counters sit in ``north_group_5`` at 2.716 ns. The
clock of ``u_tbuf1`` runs through 13 delay cells, whose delay grew by
0.35 ns from the balance to the final database, and set the latest pin of
the design.

Fix
===

The ECO plan now measures every register group of the top's bands, both
tone buffer SRAMs and both forwarded clock branches on the extracted routes
before it plans hold (``flow/npd_top/eco_clock.tcl``). An item more than
0.05 ns early gets delay cells ahead of its root. An item more than 0.25 ns
late has the delay cells of its chain made one size smaller, the largest
first, while it stays inside the early window. Every edit is measured
before the next one. On R19's routed top this gave 7 edits:

::

    Clock delay north_group_3/A                    sg13g2_buf_2
    Clock delay north_group_5/A                    sg13g2_buf_2
    Clock delay north_group_7/A                    sg13g2_buf_2
    Clock swap  clock_delay_159                    sg13g2_dlygate4sd2_1
    Clock swap  clock_delay_159                    sg13g2_dlygate4sd1_1
    Clock swap  clock_delay_159                    sg13g2_buf_2
    Clock delay fe_clk_branch_1/A                  sg13g2_buf_2

Hold was then planned against the edited clocks: 8 delay cells, the tone
input's ``valid`` register again the worst (-0.079 ns before its cell).
Detailed routing of the 15 new or changed cells finished with 0 violations.

Results
=======

The run copied R19's build and ran the ECO, final and GDS stages of commit
abfc6fb (8 threads), then the sign-off checks slack, clocks, electrical,
parasitics, corners, routing and antenna. Each passed every item but the
pending row that the copy still held for it. DRC, LVS, IR and the
function checks were not run, since the edits touch only a few cells.

========================================= ============ ============
Figure                                    R19          R20
========================================= ============ ============
flow final setup, slow (ns)               -0.042       +0.054
flow final hold, fast (ns)                +0.071       +0.071
sign-off setup, func slow (ns)            +0.024       +0.105
sign-off hold, func fast (ns)             +0.073       +0.079
flat setup, func slow (ns)                -0.017       +0.078
flat hold, fast (ns)                      +0.062       +0.068
flat skew (ns)                            0.636        0.308
insertion, late derated (ns)              3.462        3.137
fe_clk from the mean (ns)                 -0.141       -0.037
ctl_clk from the mean (ns)                +0.002       -0.001
tone hold from fe_clk, fast (ns)          +0.209       +0.252
report setup to ctl_clk, slow (ns)        +1.311       +1.291
========================================= ============ ============

The project's own checks on this layout:

::

    CLOCK INSERTION PASS: insertion 3.137 ns (limit 5.1), skew 0.308 ns (limit 0.6), fe_clk -0.037,
        ctl_clk -0.001 ns from the mean 2.825 ns (tolerance 0.200), 10293 sinks
    FLAT TIMING PASS: setup WNS 0.078 ns, TNS 0.000 ns at slow, worst hold 0.068 ns (func and shift)
    PLL PINS PASS: setup 27.016 ns at slow, hold 0.160 ns, against 1.5 and 0.8 ns at REF_CLK
    FORWARDED CLOCKS PASS: tone hold 0.252 ns at fast from fe_clk, report setup 1.291 ns at slow to ctl_clk

The earliest flat pin is now inside a partition (2.680 ns) and the latest a
top register of the sequencer (2.988 ns). The stage run is not a release: it
starts from R18's databases, and the release run repeats it from a clean
clone.
