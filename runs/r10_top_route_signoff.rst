.. ============================================================================
.. r10_top_route_signoff.rst : first routed top and its sign-off
.. ============================================================================

==========================================
R10, R11 First routed top and its sign-off
==========================================

The top was taken from synthesis to GDS by the flow in one pass (26 minutes
at 8 threads), with the partition's views written from its routed database
one corner per session. Placement kept the top's cells out of the central
channel with soft blockages, except level with the partitions' pins and at
the cross, and the PLL control registers were moved beside the REF_CLK pin
with their clock branch.

Global routing had no overflow, against 1,416 in run R08:

::

    Metal2          305654         48806           15.97%             0 /  0 /  0
    Metal3          466650         70130           15.03%             0 /  0 /  0
    Total          1883216        192363           10.21%             0 /  0 /  0

Detailed routing went from 5,736 violations to none, and one round of diodes
cleared the last antenna violation. The congestion map of the central channel
from the clock-tree database is below.

.. image:: npd_top_congestion_r10.png

The flow's own figures on extracted parasitics were as follows.

=========== ============== ============= ==============
Corner      setup WNS (ns) setup TNS     hold WNS (ns)
=========== ============== ============= ==============
slow        +0.229         0             +0.061
fast        +2.291         0             -0.072
=========== ============== ============= ==============

The whole sign-off run of the top (R11) then gave the misses below. DRC (39
minutes) and LVS passed, as did every layout check whose only failing item
was a stale pending row.

::

    OPEN  slack   fail hold/func/fast_1p32V_m40C: -0.10231 ns (at least 0),
                  pll_trim[1]_reg/Q to u_pll/TRIM[1]; 2 of 5554 endpoints miss
    OPEN  clocks  fail slew/func/typ_1p20V_25C: 158.84 ps (at most 150),
                  committed[30]_reg/CLK; 3 of 2635 pins over
    OPEN  gatesim fail final/test=workload: ... Assertion failed in
                  npd_tb.dut.u_u_corr3.g_lane[0].u_lane.word_overrun
    OPEN  power, ir   the same assertion in the activity run

The causes and the fixes that followed are given below.

* The PLL control pins have 0.8 ns of hold to REF_CLK. Repair on the global
  routes left ``TRIM[1]`` at -0.021 ns, and extraction made it -0.072 ns in
  the flow and -0.102 ns at sign-off. The fix is the ECO stage of run R12,
  which puts a delay cell in front of every endpoint under 0.1 ns of hold at
  the fast corner.
* One ``clk_ref`` leaf net of four registers spans about 400 um, from the
  cross to the south-east, with 220 fF of wire. The ECO stage of run R12 gives
  the three far registers a buffer of their own.
* Every gate simulation passed its report and register checks and failed in
  the bench's last step, the shift-mode clock test. With ``scan_en`` high the
  top's scan-inserted boundary registers feed the partitions' RTL models scan
  data, and the lane's functional assertion fires. The bench now switches the
  design's assertions off before shift mode. The RTL is unchanged.

The project's own flat checks on this run's netlists and extraction gave:

::

    INSERTION latest  3.308 ns (derated) at u_tbuf1.u_sram.u_macro/A_CLK
    CLOCK INSERTION PASS: insertion 3.308 ns (limit 5.1), skew 0.509 ns
        (limit 0.6), fe_clk -0.165, ctl_clk -0.113 ns from the mean 2.841 ns
    func   slow   setup +0.205   hold +0.136
    func   fast   setup +2.232   hold -0.105   (u_pll/TRIM[1])
    shift  slow   setup +20.728  hold +0.104
    shift  fast   setup +21.945  hold -0.105   (u_pll/TRIM[1])

The flat timing check first counted 512 drivers without parasitics. They are
the unused port A data outputs of the 16 grid SRAMs, which have no load, and
the check now leaves out drivers without a load.
