.. ============================================================================
.. integration.rst : Ingalls-NPD notes for chip integration
.. ============================================================================

=============================
Ingalls-NPD integration notes
=============================

1 Block
=======

``npd_top`` is the NB-IoT NPRACH preamble detector of the uplink baseband, in
IHP SG13G2 at 1.2 V. It is delivered as a hard block (LEF class BLOCK) with a
complete layout. It holds four copies of the hardened partition ``npd_corr``,
18 SRAMs, the top's own logic, spare cells and the PLL ``pll_122m88`` as a
black box. Its function, ports and registers are given in the Ingalls-NPD
preamble detector specification and the Ingalls-NPD interface.

The outline is given below, from the Ingalls-NPD preamble detector
specification, Section 9.

===================== ======================= ==============
Item                  Size (um)               Area
===================== ======================= ==============
die, ``npd_top``      3,195.84 x 2,458.26     7.86 mm2
``npd_corr``, each    1,421.28 x 956.34       1.36 mm2
PLL ``u_pll``         240 x 180               0.043 mm2
PLL with keep-out     300 x 240               0.072 mm2
===================== ======================= ==============

The chip places the block as one macro and makes no change inside it. Edges
and coordinates in these notes are those of the block in R0, with the origin
at its south-west corner. The GDS refers to the cell ``pll_122m88`` but holds
no layout for it, so the layout from the PLL's owners is merged into that cell
at the chip.

These notes describe release 1.3, signed off by the release run R37 (the
Ingalls-NPD release 1.3 notes give the status). All layers of the top are
built afresh from its RTL, and the hand-off is written from the top's own
final database. The partition ``npd_corr`` is that of release 1.1, and R37
rebuilds it with equal GDS. The figures in these notes come from R37 unless
another run is named.

2 Pins
======

2.1 Signal pins
---------------

The signal pins are placed by edge as listed below. Each group keeps its
listed order along its edge, with at least 4 um between pins. The spans are
those that the pin placement allows on this outline, and the delivered LEF
gives the place of every pin.

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 42 7 19

   * - Group
     - Edge
     - Layer
     - Pins
     - Count
     - Span (um)
   * - tone input
     - west
     - Metal3
     - ``tone_valid``, ``tone_first``, ``tone_window``, ``tone_data[31:0]``,
       ``fe_clk``
     - 36
     - y 42.68 to 302.68
   * - reports
     - north
     - Metal4
     - ``ctl_clk``, ``rpt_valid``, ``rpt_ready``, ``rpt_data[47:0]``
     - 51
     - x 897.92 to 1,577.92
   * - register port
     - north
     - Metal4
     - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[15:0]``,
       ``reg_ack``, ``reg_rdata[15:0]``
     - 43
     - x 1,617.92 to 2,297.92
   * - clocks and reset
     - south
     - Metal4
     - ``ref_clk``, ``test_clk``, ``rst_n``
     - 3
     - x 1,547.92 to 1,647.92
   * - test
     - east
     - Metal3
     - ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 20
     - y 42.68 to 302.68

The supply pins are described in Sections 2.4 and 2.5.

2.2 PLL and keep-out
--------------------

The PLL ``u_pll`` (240 x 180 um, R0) lies in the south band east of the
mouth of the central channel. Its west edge is 30 um east of the channel and
its south edge 30.24 um above the die's south edge, so its 30 um keep-out
reaches the south edge. Its place on this outline is given below.

=================== ======================= ======================
Item                x (um)                  y (um)
=================== ======================= ======================
PLL body            1,678.08 to 1,918.08    30.24 to 210.24
keep-out            1,648.08 to 1,948.08    0.24 to 240.24
=================== ======================= ======================

Nothing of the chip may be placed in the keep-out, and nothing may be routed
over the PLL or its keep-out. Inside the block the keep-out holds no rows and
no cells. It is blocked on every routing layer except for narrow corridors to
the PLL's pins, which only the wires that end on them use, and the block's own
supply straps and feeds to the PLL. The chip's only wires at the south edge
below the PLL are its feeds to ``avdd`` and ``avss``.

2.3 Routing layers and blockages
--------------------------------

The block routes signals on Metal1 to TopMetal1 and uses TopMetal2 for power
only. Its LEF obstructs every layer from Metal1 to TopMetal2 over the whole
outline, so the chip routes nothing over the block and reaches it only at
its pins.

2.4 Core supply
---------------

VDD and VSS are horizontal TopMetal2 straps, 10 um wide, in pairs 5 um apart
at a pitch of 75.6 um, across the whole die except over the PLL and its
keep-out. One pair lies 6 um north of the keep-out, where the PLL's core
supply feeds join it. The last 10 um of every strap at the east and the west edge are the
block's supply pins. The chip's ring must join every strap end on both edges,
because sign-off measures the block's drop with each end held at the supply.

The current that the ring must deliver is given below.

=============================================== ============ ========
Figure                                          Value        Run
=============================================== ============ ========
power at the workload, typical corner           117.2 mW     R37
current per rail, ``I = P / V`` at 1.2 V        97.7 mA      R37
=============================================== ============ ========

The current is an estimate. It rests on the typical corner and on the SRAMs'
Liberty models, counts each partition at the power of its own run and
includes the PLL's 3.6 mW (Section 8). The block's static drop limit of 3% per
rail is counted from the strap ends (the Ingalls-NPD preamble detector
specification, Section 10.1), so the drop of the chip's grid up to the ring
adds to it.

2.5 Analog supply
-----------------

``avdd`` and ``avss`` feed the PLL alone and are not joined to VDD or VSS
inside the block. They must come from a quiet 1.2 V supply of their own,
kept off the chip's core grid, and carry 3 mA. Each is a TopMetal1 strap of
the PLL pin's width that runs straight down from the pin across the keep-out
to the south edge. The pins are given below.

========== =========== ====================== ============ ============
Pin        Layer       x (um)                 Width (um)   Length (um)
========== =========== ====================== ============ ============
``avdd``   TopMetal1   1,775.08 to 1,781.08   6            10
``avss``   TopMetal1   1,815.08 to 1,821.08   6            10
========== =========== ====================== ============ ============

The drop in the block's straps is given below. The drop of the chip's feed up
to the pins comes on top of it.

============================================ ================ ============= ========
Figure                                       Value            Limit         Run
============================================ ================ ============= ========
drop on the pair at 3.0 mA, own check        0.68 mV          12 mV         R37
drop on each of ``avdd`` and ``avss``        0.29 mV          12 mV         R37
current in each strap, own check             3.0 mA           90 mA         R37
============================================ ================ ============= ========

The 90 mA is the technology LEF's DC current limit of a 6 um TopMetal1
strap, so each strap carries 3% of its limit. Each strap is 32.24 um long
and has 0.113 ohm.

3 Clocks
========

The clocks at the block's pins are listed below.

============== ===== ============ ================================================================
Pin            Dir   Frequency    Use
============== ===== ============ ================================================================
``ref_clk``    in    30.72 MHz    PLL reference, register port and register file. In shift mode
                                  it must run at 25 MHz (40 ns) and shifts the ref-domain chain.
``test_clk``   in    25 MHz       shift mode only, into the main domain through the PLL bypass.
                                  The chip must hold it low in functional mode.
``fe_clk``     out   122.88 MHz   ``clk_main`` for the front end's tone registers
``ctl_clk``    out   122.88 MHz   ``clk_main`` for the controller's report and ready registers
============== ===== ============ ================================================================

The main clock ``clk_main`` starts at the PLL output ``u_pll/CLK_OUT`` and is
asynchronous to ``ref_clk``. Its tree (the Ingalls-NPD preamble detector
specification, Section 12) gives the figures below on the routed flat design
of run R37, over 10,267 flop and 34 SRAM clock pins. Insertion is taken with
a 5% late derate, and skew with the sign-off derates (0.95 early, 1.05 late)
and the common path's pessimism removed, as Section 12.2 of the same
specification defines them. The other figures are nominal. The tree holds no
delay cell.

============================================ ============ ============ ============
Figure                                       Slow         Fast         Limit
============================================ ============ ============ ============
latest insertion from ``u_pll/CLK_OUT``      3.156 ns     1.377 ns     5.1 ns
skew over flop and SRAM clock pins, derated  0.578 ns     0.247 ns     0.6 ns
nominal spread of the same pins              0.318 ns     0.133 ns
mean arrival at the registers                2.840 ns     1.242 ns
``fe_clk`` against the mean arrival, ns      0.070 late   0.020 early  0.20
``ctl_clk`` against the mean arrival, ns     0.028 late   0.005 early  0.20
============================================ ============ ============ ============

At the slow corner the derated skew lies between the top's register
``north_data[3]_reg``, the latest clock pin at 0.17 ns behind the mean, and
a derotator flop in lane 0 of ``u_corr1``, the earliest at 0.15 ns ahead of
it. Sign-off's own clock figures at the top (latency 3.280 ns and skew
0.450 ns, run R37) are taken over the top's own 2,671 clock pins with the
partitions as abstracts. The skew there is that of ``clk_ref``, and neither
figure belongs to the specification's insertion and skew targets.

The use of ``fe_clk`` and ``ctl_clk`` at the ports, and the tolerance of
0.20 ns early or late against the registers' mean arrival, are given in the
Ingalls-NPD interface, Section 1. The chip's front end and controller must
also meet the rules below.

* They clock the registers at these ports from ``fe_clk`` and ``ctl_clk``
  only, never from another copy of the 122.88 MHz clock.
* The insertion of their own tree from the block's pin counts within their
  budgets, 3.3 ns for the front end and 4.4 ns for the controller.
* Each output is built for a load of 20 fF, so the neighbour buffers it at its
  own boundary.

The register port's budgets count from ``clk_ref`` at the block's registers,
not from the ``ref_clk`` pin. The host must run on the same reference, and
the delivered SDC gives that arrival (Section 4).

4 Port timing
=============

The delivered SDCs state the port timing. ``make handoff`` writes one for each
mode and corner from sign-off's SDC of that mode, with the mean clock arrival
written as numbers. These are the late and the early arrival at a reference
register of the clock, measured on the signed-off netlist and extraction at
that corner. A ``-max`` delay counts from the late arrival and a ``-min``
delay from the early one. Each delivered SDC is checked to give sign-off's
port slacks within 2 ps. The same timing, seen at the pins, is given in the
Ingalls-NPD interface, Section 1.

The functional mode (``func``) constrains the ports as below, in ns. The tone,
report and ready windows are the budgets of 3.3 and 4.4 ns, widened by the
forwarded clocks' tolerance of 0.20 ns on both sides.

=============== ============================================ ========== ============== ==============
Interface       Ports                                        Clock      Input max/min  Output max/min
=============== ============================================ ========== ============== ==============
tone input      ``tone_valid``, ``tone_first``,              clk_main   3.5 / -0.2
                ``tone_window``, ``tone_data``
reports         ``rpt_valid``, ``rpt_data``                  clk_main                  4.6 / -0.2
ready           ``rpt_ready``                                clk_main   4.6 / -0.2
register port   ``reg_req``, ``reg_we``, ``reg_addr``,       clk_ref    16.0 / 0.0
                ``reg_wdata``
register port   ``reg_ack``, ``reg_rdata``                   clk_ref                   16.0 / 0.0
scan, main      ``scan_in[7:0]``, ``scan_out[7:0]``          clk_main   2.0345 / 0.0   2.0345 / 0.0
scan, ref       ``scan_in[8]``, ``scan_out[8]``              clk_ref    8.138 / 0.0    8.138 / 0.0
=============== ============================================ ========== ============== ==============

The shift mode (``shift``) constrains the ports as below, in ns. The tone and
report ports keep their functional budgets against ``clk_test``.

=============== ============================================ ========== ============== ==============
Interface       Ports                                        Clock      Input max/min  Output max/min
=============== ============================================ ========== ============== ==============
tone input      ``tone_*``                                   clk_test   3.3 / 0.0
reports         ``rpt_valid``, ``rpt_data``                  clk_test                  4.4 / 0.0
ready           ``rpt_ready``                                clk_test   4.4 / 0.0
register port   ``reg_req``, ``reg_we``, ``reg_addr``,       clk_ref    16.0 / 0.0
                ``reg_wdata``
register port   ``reg_ack``, ``reg_rdata``                   clk_ref                   16.0 / 0.0
scan, main      ``scan_in[7:0]``, ``scan_out[7:0]``          clk_test   10.0 / 0.0     10.0 / 0.0
scan, ref       ``scan_in[8]``, ``scan_out[8]``              clk_ref    10.0 / 0.0     10.0 / 0.0
=============== ============================================ ========== ============== ==============

The settings that both modes share are given below.

==================================== ==========================================================
Setting                              Value
==================================== ==========================================================
input driver                         ``sg13g2_buf_2`` on every input
output load                          20 fF on every output
on-chip variation                    5% late and early derate on cells and nets
setup uncertainty                    0.245 ns on clk_main, 0.977 ns on clk_ref, 1.2 ns in shift
hold uncertainty                     0.05 ns
``rst_n``                            path delay bounded to 8.138 ns (func) or 40 ns (shift),
                                     no hold check
``test_mode``, ``scan_en``           0 in func and 1 in shift, by case analysis
clock crossings, PLL LOCK            asynchronous, bounded to 8.138 ns (func) or 40 ns (shift),
                                     no hold check
==================================== ==========================================================

5 Reset, lock and register port
===============================

``rst_n`` asserts asynchronously and is released through a synchronizer in
each domain, so the clock of each domain must run for its release to take
effect. The PLL control leaves reset with ``ENABLE`` = 1 and ``TRIM`` = 8, so
the PLL starts without a register write, and the main domain leaves reset once
PLL LOCK is high.

The main domain is also reset alone while ``CONTROL.SOFT_RESET`` is 1 or PLL
LOCK is low. Every main-domain reset lasts at least 12 ``clk_main`` cycles
(97.7 ns), however short its cause, so ``STATUS.MAIN_RESET`` reads 1 during
it and each one sets ``STATUS.RESET_SEEN``. A LOCK dip of two ``clk_main``
periods (16.3 ns) or longer always resets the main domain, and a shorter one
may or may not. What each reset does at the ports is given in the
Ingalls-NPD interface, Sections 5 and 6, and the sequence of a main-domain
reset in the Ingalls-NPD preamble detector specification, Section 6.2.

The host brings the block up after a chip reset as below.

==== ==========================================================================================
Step Action
==== ==========================================================================================
1    Poll ``STATUS`` (0x02) until ``PLL_LOCK`` is 1 and ``MAIN_RESET`` is 0.
2    Write 1 to ``STATUS.RESET_SEEN`` to clear the mark of the reset.
3    Write the staged set (``REPETITIONS``, ``SHIFTS``, ``CELL_ID``, ``THRESHOLD``).
4    Write 1 to ``COMMIT`` before the first tone of the occasion that must use the set.
==== ==========================================================================================

The main domain needs ``clk_main`` to enter reset cleanly. Before the host
clears ``PLL_CONTROL.ENABLE`` or changes ``PLL_CONTROL.TRIM``, it sets
``CONTROL.SOFT_RESET`` and waits until ``STATUS.MAIN_RESET`` is 1. The block
ignores a disable written while ``MAIN_RESET`` is 0, so the host reads
``PLL_CONTROL`` back to see whether it was taken. To resume
it writes ``PLL_CONTROL``, waits for ``PLL_LOCK``, clears ``SOFT_RESET``,
waits until ``MAIN_RESET`` is 0 and clears ``RESET_SEEN``. A ``RESET_SEEN``
found set at any other time shows that a loss of lock reset the main domain.

Every register access is one four-phase handshake on ``clk_ref``, as given in
the Ingalls-NPD interface, Section 4. The register map is in Section 5 of the
same document.

6 Scan
======

The block has nine chains at the top. Chains 0 to 7 are in the main domain,
and each passes through two chains of one partition and then through some of
the top's flops. Chain 8 holds the ref-domain flops. The chains and their
lengths from the scan flush of the release run R37 are given below.

====== ============= ========= ============================================== ==========
Chain  Ports         Clock     Contents                                       Flops
====== ============= ========= ============================================== ==========
0      ``[0]``       test_clk  ``u_corr0`` chains 0 and 1, top flops          1,266
1      ``[1]``       test_clk  ``u_corr0`` chains 2 and 3, top flops          1,263
2      ``[2]``       test_clk  ``u_corr1`` chains 0 and 1, top flops          1,266
3      ``[3]``       test_clk  ``u_corr1`` chains 2 and 3, top flops          1,264
4      ``[4]``       test_clk  ``u_corr2`` chains 0 and 1, top flops          1,266
5      ``[5]``       test_clk  ``u_corr2`` chains 2 and 3, top flops          1,264
6      ``[6]``       test_clk  ``u_corr3`` chains 0 and 1, top flops          1,266
7      ``[7]``       test_clk  ``u_corr3`` chains 2 and 3, top flops          1,264
8      ``[8]``       ref_clk   ref-domain flops                               251
====== ============= ========= ============================================== ==========

The ports are ``scan_in`` and ``scan_out`` with the index given. The
partition's chains hold 485, 485, 485 and 482 flops. The flush found all
10,370 scan flops of the top and its four partitions in the chains. The
reset control (reset synchronizers and stages, the soft-reset bit and the LOCK
synchronizers) and the spare flops are kept out of the chains.

The pins are set for shift as below.

============== ======================================================================
Pin            Shift mode
============== ======================================================================
``test_mode``  1 while shifting. It selects the PLL bypass and drives every
               main-domain and partition reset pin from ``rst_n``.
``scan_en``    1 while shifting. It also holds the lane clock gates open.
``rst_n``      held high
``test_clk``   25 MHz, shifts chains 0 to 7 and appears on ``fe_clk`` and ``ctl_clk``
``ref_clk``    25 MHz (40 ns), shifts chain 8
``scan_in``    sampled on the rising edge of the chain's clock
``scan_out``   changes after the rising edge of the chain's clock
============== ======================================================================

The chain lengths follow from the nine port pairs. Chain 8 takes the 251
ref-domain flops, since no chain crosses a domain, and the other 10,119 share
chains 0 to 7, so the longest main-domain chain holds at least 1,265 flops.
The limit of 1,300 flops on a top chain is the design's own choice above that
floor, which leaves room for registers that a later change may add. It is
not set by a tester budget.

A pattern shifts for as many cycles as the longest chain holds, 40 ns each.
The delivered chains take ``1,266 x 40 ns = 50.6`` us for each pattern, and
a chain at the limit would take 52.0 us. Chain 8 shifts on its own clock at
the same time and is loaded in 251 cycles (10.0 us). Sign-off times shift at
40 ns on both clocks, with the port budgets of Section 4. In functional mode
``test_mode`` and ``scan_en`` are held at 0, and ``scan_in`` must not float.
Sign-off times no capture mode.

7 Spare cells
=============

7.1 Clusters
------------

Each level holds clusters of spare cells for metal-only changes, about 1% of
its cell area, spread over its logic so that they follow its density. A
cluster's cells and their tie-offs are given in the Ingalls-NPD preamble
detector specification, Section 9.5.

The clusters of both levels are given below, from the placement of the
release run R37. The share is taken of the cell area at the time the
clusters are placed, ahead of the clock tree and repair.

=================== ========= ====== =========== ====================== ======
Level               Clusters  Cells  Spare area  Share of cell area     Run
=================== ========= ====== =========== ====================== ======
``npd_corr``, each  14        210    3,277 um2   0.98% of 333,302 um2   R37
``npd_top``, own    11        165    2,575 um2   1.04% of 247,769 um2   R37
=================== ========= ====== =========== ====================== ======

The cluster sites in each partition are listed below, in the partition's own
coordinates, and those of the top in the top's. Detailed placement legalizes
the cells around each site, and each partition copy at the top follows its
orientation (the Ingalls-NPD preamble detector specification, Section 9.2).
The sites are those of the release run R37.

============= ============ ============ ============ ============
Cluster       npd_corr x   npd_corr y   npd_top x    npd_top y
============= ============ ============ ============ ============
``spare_0``   277.1        379.4        828.3        1,310.0
``spare_1``   271.3        553.3        731.6        2,358.6
``spare_2``   194.4        659.7        707.3        2,405.5
``spare_3``   509.5        328.3        1,345.7      277.8
``spare_4``   510.2        479.5        1,344.6      1,350.9
``spare_5``   521.3        622.7        1,276.8      2,389.9
``spare_6``   765.6        317.1        1,628.8      821.8
``spare_7``   733.8        498.5        1,682.4      1,353.6
``spare_8``   760.3        648.2        1,849.9      2,392.3
``spare_9``   1,020.6      326.8        2,428.9      1,311.6
``spare_10``  1,035.5      494.1        2,297.4      2,365.3
``spare_11``  1,033.3      635.2        --           --
``spare_12``  1,264.8      397.3        --           --
``spare_13``  1,265.0      593.7        --           --
============= ============ ============ ============ ============

Coordinates are in um.

7.2 Metal-only ECO
------------------

A metal-only change is made by the block's owners with the flow's
metal-only ECO stage (``flow/common/metal_eco.tcl``). Its make rules
(``flow/eco.mk``) and scripts run at commit 2bd6763, where release 1.2 is
built, and are outside release 1.3's build and CI. The stage reads a list of
gates (``eco/NAME.tcl``) and takes the steps below.

==== ========================================================================================
Step Action
==== ========================================================================================
1    Open the routed database after the timing ECO, ahead of fill, and lock every cell.
2    Give each gate of the list the free spare of its master nearest the register that its
     group names, from the gate that drives the register back to the first. A spare is free
     while every input is on its cluster's tie net and its output is open.
3    Clear the dont-touch mark of each spare and tie net used, move the spare's inputs from
     the tie net to the nets of the change, connect its output to a new net and move the
     loads that the change takes over. No cell is added, removed, moved or resized.
4    Destroy the wires of every touched net (``odb::dbWire_destroy``), and of each net that
     the list releases because its wire covers a spare pin that the change needs. Write the
     database and a DEF copy of it.
5    In a scratch session that reads the DEF copy, make every other routed net special, with
     its shapes copied as special wires, so that the router treats it as an obstruction.
     Route the touched nets globally and in detail. The router aborts on special wires read
     from a database, which is why this step starts from DEF.
6    Repair antennas that the detailed routes break with jumpers only
     (``repair_antennas -jumper_only``), each such net losing its wires first, and route again.
     A long net that ends on one small input can be given an input of double gate area
     instead (an ``inv_2``, or a NAND with both inputs joined).
7    Hand the touched nets' routes back to the database of step 4, build each net's wire from
     them, and compare its shapes with the scratch session's.
8    Check that the cell list, masters, places and orientations equal the start, and write
     the plan (spare of each gate, every net routed again) beside the database.
9    Run the final stage (fill, extraction and timing at every corner), write the GDS, and
     run sign-off with a configuration of its own that holds the base layers, pins and
     outline to the released database, then the project's own checks and ``make handoff``.
==== ========================================================================================

The frozen design's RTL and scripts stay as they are, so that make rebuilds
the same routed database. An RTL change that goes with the ECO is kept as a
patch that make applies to a copy, and the patched RTL synthesized again is
the reference of the equivalence proof.

7.3 Spare cells in use
----------------------

Release 1.3 carries the PLL disable interlock and the ``REVISION`` register
of release 1.2 in its RTL (the Ingalls-NPD interface, Section 5), so no spare
cell is used. In the final databases of run R37, at both levels, every input
of every spare is on its cluster's tie nets, but for the flops' clock pins,
and every output is open.

8 Power and IR drop
===================

The power at the workload (the bench's sustained run, typical corner) is
given below.

============================================== =========== ========
Part                                           Power (mW)  Run
============================================== =========== ========
four partitions, 4 x 20.87                     83.5        R37
of which the 16 grid SRAMs, 4 x 4.29           17.2        R37
two tone buffer SRAMs                          0.27        R37
PLL, from its timing view                      3.6         R37
top's own cells                                29.8        R37
total                                          117.2       R37
============================================== =========== ========

The top's sign-off reads 87.3 mW in its macros (the partitions, the tone
buffer SRAMs and the PLL), so the tone buffer's share is what remains after
the partitions and the PLL. The SRAMs take 17.4 mW, or 15% of the total. The
PLL's 3.6 mW is the figure of its view, equal to 3 mA at 1.2 V.

The static IR drop at that power is given below for each rail and level. The
limits are the shares of 3% per rail (the Ingalls-NPD preamble detector
specification, Section 10.1).

========= ============================ ============================ ==========
Rail      ``npd_corr``, limit 2.0%     ``npd_top``, limit 1.0%      Sum
========= ============================ ============================ ==========
VDD       0.075% (0.90 mV), R37        0.35% (4.24 mV), R37         0.43%
VSS       0.074% (0.89 mV), R37        0.40% (4.79 mV), R37         0.47%
``avdd``                               0.024% (0.29 mV), R37
``avss``                               0.024% (0.29 mV), R37
========= ============================ ============================ ==========

The top's worst drop on both core rails lies at the PLL's core supply pins.
The grid is kept out of the PLL's keep-out, so the PLL's core supply feeds
cross the keep-out to the first TopMetal2 pair north of it, and each feed is
8 um wide past the PLL's edge (the Ingalls-NPD design review, Section 3,
case T4).

The figures below rest on an abstract or a typical-only model and are
estimates.

* Power, the supply current and every IR drop rest on the typical corner, the
  bench's workload activity and the SRAMs' Liberty models, and the top counts
  each partition at its own run's figure.
* The PLL's figures (its keep-out, pin timing, 3 mA and 3.6 mW, the analog
  pair's drop) rest on its abstract and views, which are written from its
  stated figures and not from the PLL's own design.
* The top's sign-off reads the partitions through their abstract and Liberty
  views. Flat timing of both netlists with extraction confirms the figures
  across the levels (run R37).

9 Hand-off views
================

``make handoff`` delivers the views below for ``npd_top`` and ``npd_corr``
(``LEVEL``) and for the PLL. The corners are slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C), and the modes are ``func`` and
``shift``.

=============== ======================================== ==========================================
View            Files                                    Contents
=============== ======================================== ==========================================
GDS             ``LEVEL.gds``                            layout of the final database
LEF             ``LEVEL.lef``                            abstract, the partition's as the top used it
netlist         ``LEVEL.v``                              sign-off's final netlist
SPEF            ``LEVEL_CORNER.spef``                    sign-off's extraction, one per corner
Liberty         ``LEVEL_MODE_CORNER.lib``                timing model of one mode at one corner,
                                                         read as Section 9.1 gives
SDC             ``LEVEL_MODE_CORNER.sdc``                constraints of Section 4
PLL             ``pll_122m88.lef``,                      abstract, behavioral model and timing
                ``pll_122m88_model.sv``,                 views at the three corners
                ``pll_122m88_CORNER.lib``
manifest        ``MANIFEST``                             size and SHA-256 of every file, the commit
                                                         and the state of its tree, the run
chip SDC        ``npd_top_chip_CORNER.sdc``              windows of the tone and report ports
                                                         against clocks on ``fe_clk`` and
                                                         ``ctl_clk``, read as Section 9.4 gives
=============== ======================================== ==========================================

Every file comes from the databases, netlists and extractions of the last
passing sign-off of each level. The hand-off must be given the name of the run
that made the views, and it compares every file with the record that sign-off
wrote, before and after it writes the views. It refuses to deliver a file that
differs from what that run judged. Each Liberty view is then timed against its
netlist and extraction, arc by arc, at every mode and corner (Section 9.3).

9.1 Timing views
----------------

Each Liberty view is written from flat timing of the signed-off netlists and
extractions in a timer session that loads its own corner alone. The top is
timed with its partitions' netlists and extractions, not with their views.
The setup and hold arcs are the flat figures with the sign-off derates of 5%
(late 1.05 and early 0.95 on cell and net delays), taken from a zero input
delay at the clock pin with no driving cell. The output arcs are nominal
delay tables over the load, and the clock pins keep the nominal insertion
of the tree. No arc holds clock uncertainty.

The chip's timer must read the views as listed below.

====================== ==================================================================
Item                   Rule
====================== ==================================================================
corner                 each view in the analysis of its own mode and corner, for setup
                       and hold alike
cell delay derate      late 1.05 and early 0.95 on the block's instances, as in the
                       delivered SDC, which turns each output arc into the late and the
                       early output time of flat timing
check derate           none, because the setup and hold arcs already carry the derates
clock uncertainty      the delivered SDC's figures on the clocks at the block's pins
                       (Section 4), applied once by the chip
input driver           the chip's own driver and wire, timed by the chip
====================== ==================================================================

A chip timer that derates the block's cells by more than 5% stays on the safe
side. One that reads the views without a cell derate sees the output arcs up
to 5% early for setup and 5% late for hold.

The views therefore expect exactly the sign-off derate on the block's cell
delays (late 1.05 and early 0.95) and none on its checks, because only the
setup and hold arcs carry the 5%, while the output and clock tree arcs are
nominal. At the slow corner, for example, the ``reg_ack`` arc gives 3.001 ns
without a derate and 3.151 ns late and 2.851 ns early with it, against
3.152 ns and 2.851 ns of flat timing (run R37).

9.2 Ports of the forwarded clocks
---------------------------------

In functional mode the ports of ``clk_main`` (``tone_*``, ``rpt_*``,
``scan_in[7:0]``, ``scan_out[7:0]`` and the release of ``rst_n``) are timed
to a clock that starts inside the block, at the PLL output. The chip sees
that clock only at ``fe_clk`` and ``ctl_clk``, which are output pins, and
Liberty relates a check or a delay to an input clock pin only. The
functional views therefore hold no arcs for these ports. Each delivered SDC
of the functional mode states their timing instead, in the list
``forwarded_timing``, one entry for each port or bus:

* the ports, the forwarded clock and ``input`` or ``output``,
* for an input, its setup and hold against the clock's rising edge at its
  pin,
* for an output, its latest and earliest data after that edge.

Each figure is flat timing at the SDC's corner with the derates of Section
9.1 and without uncertainty, and is the worst over the bus. The report side
counts from ``ctl_clk`` and every other port from ``fe_clk``, since both
carry ``clk_main``. ``rst_n`` has no hold figure, since it has no hold check.
The chip must meet each figure with its own launch and capture from that
clock pin, and add its uncertainty. The figures of run R37 are given below,
in ns, as setup / hold for an input and latest / earliest data for an
output.

================== ========= ======= =============== =============== ===============
Ports              Clock     Kind    Slow            Typical         Fast
================== ========= ======= =============== =============== ===============
``tone_valid``     fe_clk    in      2.364 / -1.398  1.422 / -0.825  0.917 / -0.527
``tone_first``     fe_clk    in      2.166 / -1.305  1.307 / -0.764  0.829 / -0.474
``tone_window``    fe_clk    in      1.909 / -1.085  1.146 / -0.632  0.741 / -0.397
``tone_data``      fe_clk    in      2.312 / -0.951  1.404 / -0.557  0.913 / -0.347
``rpt_ready``      ctl_clk   in      3.117 / -0.921  1.926 / -0.561  1.267 / -0.366
``rpt_valid``      ctl_clk   out     1.502 / 0.791   0.952 / 0.504   0.645 / 0.344
``rpt_data``       ctl_clk   out     2.193 / 0.595   1.307 / 0.343   0.798 / 0.209
``scan_in[7:0]``   fe_clk    in      2.579 / -1.068  1.660 / -0.605  1.158 / -0.374
``scan_out[7:0]``  fe_clk    out     2.323 / 0.432   1.506 / 0.257   1.037 / 0.151
``rst_n``          fe_clk    in      1.161 / -       0.677 / -       0.428 / -
================== ========= ======= =============== =============== ===============

In shift mode these ports are timed to ``clk_test``, which enters at
``test_clk``, so the shift views hold their arcs.

9.3 View check
--------------

``make check-views`` reads every view back into the timer, in a wrapper with
the netlist's ports, with the derates of the delivered SDC and without
uncertainty. It compares every arc, and every figure of Section 9.2, with
the same measurement on the delivered netlists, extractions and SDC. A view
fails when an arc or a figure is kinder than flat timing by more than
0.010 ns, when the netlist times a port that has neither an arc nor a figure,
and when the view holds an arc that the netlist lacks. For each group of
arcs (port or bus, clock and kind) it prints the least and the largest
pessimism, which is the view's figure less the netlist's, or the reverse for
an output's earliest data. Its bad inputs are a partition view written with
the timing model's own check arcs, which leave the derates out, a view
without one arc, and a functional SDC without the ``tone_data`` figures. All
three must fail.

The check's results on the views written from run R37 are given below. The
pessimism is the least over every arc of the views named, in ns.

=========================== ====== ===================== =======================================
Views                       Arcs   Least pessimism       Where
=========================== ====== ===================== =======================================
``npd_top``, func, each     586    -0.0007               a ``reg_rdata`` output, late
``npd_top``, shift, each    586    -0.0008               a ``rpt_data`` output, late
``npd_corr``, func, each    322    -0.0005 to -0.0006    a ``res_data`` output, late
``npd_corr``, shift, each   321    -0.0005 to -0.0006    a ``res_data`` output, late
=========================== ====== ===================== =======================================

All 12 views pass with 5,445 arcs. The least pessimism lies on late output
arcs, which the views give as nominal tables, and is far inside the check's
0.010 ns. The check's three bad inputs failed as they must: the view without
OCV with 218 arcs kinder than flat timing (the worst by 0.161 ns, on
``rst_n`` setup), the view without one arc, and the functional SDC without
the ``tone_data`` figures, which leaves 128 of the netlist's checks with
neither an arc nor a figure.

9.4 Chip-level constraints of the forwarded-clock ports
-------------------------------------------------------

``make handoff`` also writes ``npd_top_chip_CORNER.sdc`` for each corner, so
that the chip's timer times the tone and report ports of Section 9.2 with the
functional view of the same corner. Each file is written from the
``forwarded_timing`` list of the functional SDC of its corner, so both hold
the same figures. The chip names its ``npd_top`` instance in the variable
``npd_instance`` before it reads the file, as below.

::

    set npd_instance u_baseband/u_detector
    read_liberty npd_top_func_slow.lib
    read_sdc npd_top_chip_slow.sdc

The file holds the constraints listed below.

================================== ============================================================
Ports                              Constraint
================================== ============================================================
``fe_clk``, ``ctl_clk``            clocks ``npd_fe_clk`` and ``npd_ctl_clk`` on the instance
                                   pins, period 8.138 ns, with sign-off's uncertainty of
                                   0.245 ns for setup and 0.050 ns for hold
``tone_valid``, ``tone_first``,    output delay on ``npd_fe_clk``, ``-max`` the setup and
``tone_window``, ``tone_data``     ``-min`` the hold negated
``rpt_ready``                      output delay on ``npd_ctl_clk``, as the tone input
``rpt_valid``, ``rpt_data``        input delay on ``npd_ctl_clk``, ``-max`` the latest and
                                   ``-min`` the earliest data
================================== ============================================================

Each clock is a clock of its own at its pin, with its edge at the pin at time
0, because ``clk_main`` starts at the PLL inside the block and the view has no
arc to ``fe_clk`` or ``ctl_clk`` from any input, so a generated clock would
have no master. The chip's front end and controller clock their registers from
these pins, and their own trees count in the arrival at the block's pins when
the clocks are propagated. The two clocks are timed with their edges at the
pins at the same time. In run R37 ``ctl_clk`` leads ``fe_clk`` by 0.042 ns
at the slow corner and trails it by 0.015 ns at the fast corner (the
Ingalls-NPD interface, Section 1). The chip must add this offset to its
uncertainty on any path between its front end and its controller.

The timer does not derate an input or output delay, so the windows hold
whatever derate the chip sets, while the view's other arcs still need the
derate of Section 9.1. Each window counts in the clock uncertainty once, from
the clocks that the file defines. A chip that sets its own uncertainty on
``npd_fe_clk`` and ``npd_ctl_clk`` replaces sign-off's figures.

The windows have the limits below.

* Each window is the worst of its bus. Against flat timing of each bit they
  are pessimistic by up to 0.93 ns at the slow corner (``rpt_data``, latest
  data), 0.60 ns for ``tone_data`` setup and at most 0.14 ns for a single
  port.
* They count the forwarded clock's late arrival at its pin against the
  registers' early clock, so they give no credit for the clock path that both
  share, and are mostly more pessimistic than flat timing at the pins for
  that reason (table below).
* The input windows, as the views' check arcs, are taken with a sharp edge at
  the pin. With sign-off's driver (``sg13g2_buf_2``) on the pins, the setup
  figures of the slow corner grow by 0.025 to 0.039 ns and the hold figures
  fall by 0.021 to 0.034 ns, so the chip must add its driver's share to its
  setup uncertainty at these pins.
* ``rst_n`` and the scan ports are not in the file, and their functional
  figures are given only in ``forwarded_timing``.
* OpenSTA warns four times (STA-1212) that the view's ``fe_clk`` and
  ``ctl_clk`` pins hold timing groups related to themselves, and ignores
  those groups.

The slack of each relation at the slow corner, counted from the windows with
the interface's budgets (3.3 ns for the tones, 4.4 ns for the reports and
``rpt_ready``) and sign-off's uncertainty, is given below in ns against the
flat timing of the same relations in run R37.

=================================================== ============ ============
Relation                                            Windows      Flat timing
=================================================== ============ ============
``tone_*`` setup, from ``fe_clk``                   2.229        2.228
``tone_*`` hold, from ``fe_clk``                    0.901        0.949
``rpt_valid``, ``rpt_data`` setup, to ``ctl_clk``   1.300        1.438
``rpt_valid``, ``rpt_data`` hold, to ``ctl_clk``    0.545        0.683
``rpt_ready`` setup, from ``ctl_clk``               0.376        0.476
``rpt_ready`` hold, from ``ctl_clk``                0.871        1.043
=================================================== ============ ============

The tone setup from the windows is 0.001 ns kinder than flat timing, because
flat timing carries sign-off's driver (0.026 ns on the worst bit) and gives
0.025 ns of credit for the shared clock path, which the windows lack. Every
other relation is more pessimistic from the windows.

``make check-chip-constraints`` reads each chip SDC as delivered, with the
functional view of its corner, into a small chip netlist in which registers
on buffered copies of ``fe_clk`` and ``ctl_clk`` drive or take all 85 tone
and report pins, with propagated clocks and the derates of Section 9.1. Every
pin must be timed for setup and hold, rise and fall, against its clock, with
positive slack in that netlist. The window that the timer applies, read back
from the required time at an input pin or the arrival at an output pin, may
not be kinder than the flat timing of Section 9.3 on the delivered netlists
and extractions by more than 0.002 ns. Its bad inputs are a slow SDC whose
``tone_data`` setup is 0.050 ns kinder, a fast SDC without the ``rpt_data``
windows and a 6 ns chip wire to ``tone_valid`` at the slow corner. All three
must fail.

The check's results on the views of run R37 are given below, in ns. The
slacks are those of the check's own registers, not of a chip.

======== =========== ================== =================== ============ ============
Corner   Relations   Least setup slack  Least hold slack    Least        Largest
                                                            pessimism    pessimism
======== =========== ================== =================== ============ ============
slow     340         4.115              0.246               -0.0004      0.933
typical  340         5.542              0.108               -0.0003      0.547
fast     340         6.342              0.034               -0.0004      0.307
======== =========== ================== =================== ============ ============

The check passes at all three corners, with 1,020 relations timed. The
least hold slack of each corner lies on the falling edge of ``rpt_data``. At
the fast corner the window of the earliest ``rpt_data`` is 0.209 ns after the
``ctl_clk`` edge, equal to flat timing of ``rpt_data[32]``. The check's
controller registers, clocked from ``ctl_clk`` through one ``sg13g2_buf_4``,
need 0.175 ns with the hold uncertainty, so each of the 48 bits holds with
0.034 ns to spare. No window is kinder than flat timing, and the least
pessimism is the rounding of the figures to 1 ps.

The three bad inputs, run on the same views, failed as they must: the kinder
``tone_data`` setup on 3 relations, the SDC without ``rpt_data`` with 192
relations unconstrained, and the late ``tone_valid`` with a setup slack of
-1.346 ns.

10 Known limits
===============

10.1 Thinnest margins
---------------------

The thinnest margins are listed below.

============================================== ================== ================ ========
Figure                                         Value              Limit            Run
============================================== ================== ================ ========
report hold in the chip-constraint check, fast +0.034 ns          0                R37
flat hold, fast corner                         +0.068 ns          0                R37
partition hold alone, fast corner              +0.068 ns          0                R37
top hold, fast corner                          +0.090 ns          0                R37
top setup, slow corner                         +0.142 ns          0                R37
PLL control pins, hold slack over 0.8 ns       0.173 ns           0                R37
report hold at the ``ctl_clk`` pin, fast       +0.221 ns          0                R37
flat skew of ``clk_main``, slow, derated       0.578 ns           0.6 ns           R37
top static drop, VSS                           0.40%              1.0%             R37
longest top chain                              1,266 flops        1,300            R37
============================================== ================== ================ ========

The first row is the hold slack of the check's own controller registers in
Section 9.4. The flat hold margin is on a grid SRAM's ``A_DIN[24]`` inside a
partition and equals the partition's alone. The top's hold margin lies on the
output hold of ``rpt_data[32]``, which sign-off times against the report
budget of Section 4.

10.2 Surviving mutants
----------------------

In run R37 sign-off caught 29 of 30 mutants at each level, and 17 of 20 in
control logic in the partition and 16 of 20 in the top. The survivors are
listed below. Those that change no port are caught by checkers bound inside
the design, which run in ``tb/run.sh`` and CI but may not stand in the
sign-off bench.

.. list-table::
   :header-rows: 1
   :widths: 35 50 15

   * - Mutant
     - Reason
     - Caught by
   * - ``npd_corr`` 9, ``npd_top`` 98: lane clock gate's test enable
       inverted, ``busy`` held at 1
     - The lane clock runs while idle, and every stage is still qualified by
       its valid flag.
     - lane-clock checker
   * - ``npd_corr`` 105, ``npd_top`` 4 and 102: coherent write enabled
       outside update slots
     - The extra writes land on fold steps or outside the grid, and every
       word written in a fold is rewritten in group 0 before it is read.
     - grid-write checker
   * - ``npd_corr`` 96, ``npd_top`` 103 and 104: ``res_valid``,
       ``broadcast_valid`` and ``product_valid`` never reset
     - Each flop takes a 0 or is reloaded before use while the reset lasts.
     - none
   * - ``npd_corr`` 100: the peak picker's ``closing`` hold path stuck at 0
     - Its valid runs for 480 consecutive steps, and ``closing`` clears on the
       last.
     - none

The reasons for the survivors that nothing catches rest on reading the RTL,
not on a proof. ``LOST_WINDOWS`` saturation is not tested, since 65,536 lost
windows, each with a full repetition, would be needed.

10.3 Hand-off views
-------------------

The top's functional Liberty views carry no arcs for the ports of
``clk_main``. The tone and report ports are timed at the chip by the
chip-level SDC of Section 9.4, whose windows are each the worst of their bus.
``rst_n`` and the scan ports are given only as the figures of Section 9.2.
The controller's report registers must hold against the earliest
``rpt_data`` of Section 9.2. At the fast corner this leaves little margin to
registers clocked through a buffer of their own from ``ctl_clk`` (Section
9.4).

The output arcs are right only when the chip derates the block's cells as
Section 9.1 requires. The views' pins hold no ``VDD`` and ``VSS``, which the
LEF gives, and their area is the area of the block's cells, not of its
outline.

The PLL's views are written from its stated figures and must be checked
against the views of the PLL's owners before the chip is signed off.

10.4 Pending items
------------------

The sign-off list of pending items holds no row.
