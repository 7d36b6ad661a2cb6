.. ============================================================================
.. r23_top_timing_driven.rst : top placed timing-driven, clock without delay cells
.. ============================================================================

=================================================
R23 Top placed timing-driven, no clock delay cell
=================================================

Stage run R23 rebuilt the top from synthesis to its final database on the
partition of release run R22 (views, netlist and extraction copied), at 8
threads and 6 for the last ECO. It took in four changes of the hand-off
review: timing-driven global placement, balance chains of buffers in place
of clock delay cells, a grid kept out of the PLL's keep-out, and an ECO clock
balance judged at both corners. Sign-off was not run on it. Only its
extraction (``signoff run --only parasitics``) was made, for the own checks.

Placement
=========

Timing-driven placement now ran to the end, and the old RSZ-2008 stop did
not return. Its trial buffering was kept by default, and it put buffers
between the partitions' ``scan_out`` pins and the top's ports, so the chain
stitcher found no direct connection:

::

    FLOW FAULT: u_corr0/scan_out[1] does not drive scan_out[0]
    FLOW FAULT: 2367 scan flops are on no chain

With those nets held, the stitch passed, but ``repair_design`` then crashed
in ``GraphDelayCalc::seedNoDrvrSlew`` on the resizer state that the kept
buffers left. The top now sets ``PLACE_TIMING_KEEP = 0``, so the placer
weights nets by timing and keeps none of its buffers. The partition is
unchanged.

=============================== ============== ==============
Slow corner, setup (ns)         R22, not timed R23, timed
=============================== ============== ==============
placement, before repair        -6.834         -6.039
placement, after repair         -0.220         -0.060
clock tree stage                -0.306         +0.177
global route, after repair      -0.367         -0.192
final database (flow)           +0.054         +0.344
flat, both levels extracted     +0.078         +0.344
=============================== ============== ==============

Power grid and keep-out
=======================

The stricter keep-out rule of the floorplan check failed R22's grid: its
first TopMetal2 pair and eight TopMetal1 straps lay in the keep-out's north
strip. TopMetal1 and TopMetal2 are now blocked over the keep-out before the
grid is built, the first pair lies 6 um north of it, and the PLL's Metal2
supply feeds run straight through the keep-out to that pair. With 2 um the
VDD feed got no via stack (``PSM-0069``), since the stack came too close to
the blockage. The check then read:

::

    PASS  keepout     14 nets enter the keep-out, each as one route from its edge to a PLL pin, within the pin corridor

Antenna
=======

The route stage ended with one net over the rule after five diode rounds:
``net9239`` from the channel mouth to ``north_data[7]_reg/D``, Metal2 ratio
336.46 against 200. Its diode ``ANTENNA_61`` stood next to the register but
joined the net only through Metal3, so it protected nothing at the Metal2
step, and each further round inserted nothing. The route stage now puts an
``sg13g2_buf_8`` ahead of such a gate, whose gate area (0.7254 um2 against
0.2262 um2) takes the long wire. On R23's routed database it left no
violation. The database from that repair was used for the ECO.

Clock
=====

The balance placed 279 ``sg13g2_buf_2`` stages and no delay cell, and met
the 2.891 ns target within 0.09 ns on placement estimates. On extraction the
first ECO, which edited only items outside their windows at both corners,
left the clock of ``u_tbuf1`` 0.534 ns late at the slow corner, since at the
fast corner it was only 0.131 ns late. The ECO now decides at the slow
corner, which defines skew, and keeps the fast corner, scaled to the slow
target, inside the windows.

The next check still failed on ``fe_clk``:

::

    CLOCK INSERTION FAIL: fe_clk at 1.146 ns outside the registers' 1.178 to 1.315 ns (fast ...

The ECO's target was the partition pins plus the middle of the partition
view's clock paths (2.787 ns), 0.049 ns below the flat mean of 2.836 ns.
The partition's own mean latency, measured on its routed netlist and
extraction (``flow/npd_top/partition_clock.tcl``), is 1.476 ns with an ideal
edge at its pin, equal to the view's middle, but 1.529 ns with 0.10 ns of
slew there and 1.537 ns with the 0.117 ns that the H gives. The ECO now
targets the pins plus that latency, 2.849 ns at the slow and 1.252 ns at
the fast corner, and made 15 edits (13 stages added, 2 taken out).

Own checks on R23's final database:

::

    CLOCK INSERTION PASS: slow: insertion 3.225 ns at late derate 1.05 (limit 5.1), skew 0.384 ns (limit 0.6),
        fe_clk +0.004, ctl_clk +0.033 ns from the mean 2.851 ns (tolerance 0.200), 10293 sinks;
        fast: insertion 1.381 ns ..., skew 0.137 ns ..., fe_clk -0.055, ctl_clk +0.002 ns from the mean 1.247 ns;
        typ: insertion 1.999 ns ..., skew 0.182 ns ..., fe_clk -0.048, ctl_clk +0.003 ns from the mean 1.819 ns
    FLAT TIMING PASS: setup WNS 0.344 ns, TNS 0.000 ns at slow, worst hold 0.068 ns (func and shift)
    FORWARDED CLOCKS PASS: worst of slow and fast in ns: tone_setup 2.260, tone_hold 0.274, report_setup 1.300,
        report_hold 0.244, ready_setup 1.000, ready_hold 0.417
    floorplan check npd_top: 6 passed, 0 failed

Skew rose from R22's 0.308 ns to 0.384 ns, because the ``u_tbuf1`` clock
stays 0.216 ns late: a further stage out would have put its fast corner
more than 0.05 ns early. The ``rpt_ready`` setup relation, timed from the
``ctl_clk`` pin at the slow corner, rose from +0.424 ns in release run R22
to +1.000 ns. The +0.078 ns of R22 in the table above is the flat worst
setup over the whole design, not a figure of that relation, and R22's
record does not name its endpoint.
