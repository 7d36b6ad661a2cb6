.. ============================================================================
.. r04_top_place.rst : first placement of the top
.. ============================================================================

=========================
R04 First top placement
=========================

The top was placed on its designed floorplan, a 3,215.04 x 2,473.38 um die
(1.300:1) derived from the partition outline, the 100 um central channel and
the south and north bands. The partitions are SW MX, SE R180, NW R0 and NE MY,
the PLL sits east of the channel mouth with its 30 um keep-out, and the tone
buffer SRAMs lie west of it. The partitions were read from their placed
abstract and Liberty. This run was made by hand from the grid database,
because the flow's supply check stopped on the PLL's same-layer strap
connections. The check was corrected afterwards.

=================== ================= =================
Figure              before repair     after repair
=================== ================= =================
WNS (ns)            -4.31             +0.008
TNS (ns)            -827              0
worst hold (ns)     --                -0.453, ideal clocks
=================== ================= =================

The worst setup path after repair runs from ``rpt_ready`` into the report
queue's count, the one input that is not registered at its pin. The worst hold
paths are the PLL control pins (0.8 ns hold to REF_CLK) and the tone buffer's
data inputs, both left to hold repair after the clock tree.

Placement guides for seven units made the placer inflate cells by 167% and
diverge (GPL-0307), so only the PLL control registers keep a guide. Timing-
driven placement crashed (RSZ-2008) on the main reset net and is off.

The partition's placed Liberty gave a clock-to-output of -10.7 ns on
``res_data``, which the views from the routed partition must correct before
the top's boundary timing can be trusted.
