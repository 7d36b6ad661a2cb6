.. ============================================================================
.. integration.rst : Ingalls-NPD notes for chip integration
.. ============================================================================

=================================
Ingalls-NPD integration notes
=================================

1 Block
=======

``npd_top`` is the NPRACH preamble detector of the uplink baseband, a hard
block of about 3,200 x 2,460 um in IHP SG13G2 at 1.2 V. It holds four copies
of the partition ``npd_corr``, 18 SRAMs, about 78,000 cells and the PLL
``pll_122m88`` as a black box. It takes FFT tones from the front end on its
west edge, sends detection reports to the controller on its north edge and is
programmed through a register port on the reference clock. Its function, ports
and registers are given in the Ingalls-NPD preamble detector specification and
the Ingalls-NPD interface.

The block routes signals on Metal1 to TopMetal1 and uses TopMetal2 for its
power straps over the whole die except the PLL and its keep-out, so the chip
routes nothing over it.

2 Supplies
==========

The supplies are listed below.

===================== ======= ================================== ==================================
Supply                Volts   Where                              Use
===================== ======= ================================== ==================================
VDD, VSS              1.2     TopMetal2 strap ends, east and     core, partitions and SRAMs
                              west edges
``avdd``, ``avss``    1.2     TopMetal1 pins on the south edge   PLL analog supply only, 3 mA
===================== ======= ================================== ==================================

The chip's ring must join the ends of the TopMetal2 straps on both the east
and the west edge. The block's static drop budget of 3% per rail counts from
those ends, so the drop of the chip's own grid up to the ring comes on top of
it.

``avdd`` and ``avss`` must come from a quiet 1.2 V source that is not tied to
the core supply inside the block. The routed block's straps drop 0.68 mV at
3 mA (run R13), against its limit of 12 mV on the pair.

3 Clocks
========

The clocks at the block's pins are listed below.

============== ====== ============ =====================================================================
Pin            Dir    Frequency    Source and use
============== ====== ============ =====================================================================
``ref_clk``    in     30.72 MHz    the chip's reference. Drives the PLL, the register port and the
                                   register file. The tester drives it at 25 to 30.72 MHz in shift mode.
``test_clk``   in     25 MHz       the tester, in shift mode only. It reaches the main domain through
                                   the PLL bypass. Hold it low in functional mode.
``fe_clk``     out    122.88 MHz   ``clk_main`` for the front end's ``tone_*`` registers
``ctl_clk``    out    122.88 MHz   ``clk_main`` for the controller's ``rpt_*`` registers
============== ====== ============ =====================================================================

The main clock ``clk_main`` is made by the PLL inside the block and is
asynchronous to ``ref_clk``. The front end must launch ``tone_*`` from
``fe_clk`` and the controller must launch ``rpt_ready`` and take ``rpt_valid``
and ``rpt_data`` on ``ctl_clk``, and neither may use another copy of the
122.88 MHz clock for these ports. The edges of both outputs are balanced to
the mean clock arrival at the block's registers, and the port budgets count
from the edge at the block's pin. The front end's share of 3.3 ns and the
controller's share of 4.4 ns must therefore include their own clock insertion
from that pin. Each output is built for a load of 20 fF, so the neighbour
buffers it at its own boundary. The outputs stop low while the PLL is
disabled and carry ``test_clk`` in shift mode.

The register port is synchronous to ``ref_clk``, so the host must run on the
same reference. Its 16 ns budgets count from ``clk_ref`` at the block's
registers, and the block's Liberty views carry the insertion of its
``clk_ref`` tree.

4 Reset and modes
=================

``rst_n`` resets the whole block. It may fall at any time and must stay low
for at least two ``ref_clk`` cycles with ``ref_clk`` running. Its release is
synchronized inside the block. After the release the main domain stays in
reset until PLL LOCK rises.

In functional mode ``test_mode`` and ``scan_en`` are held at 0 and
``scan_in`` at 0. In shift mode both are 1, the PLL is bypassed, and ``rst_n``
must be held high, because it then drives every main-domain reset pin
directly. The nine chains are described in the specification, Section 13.

5 Pins
======

The signal pins are listed by edge below.

====== ================================================================================ =====
Edge   Pins                                                                             Count
====== ================================================================================ =====
west   ``tone_valid``, ``tone_first``, ``tone_window``, ``tone_data[31:0]``,            36
       ``fe_clk``, at the south end of the edge
north  ``rpt_valid``, ``rpt_data[47:0]``, ``rpt_ready``, ``ctl_clk``, ``reg_req``,      94
       ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[15:0]``, ``reg_ack``,
       ``reg_rdata[15:0]``
south  ``ref_clk``, ``test_clk``, ``rst_n``                                             3
east   ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``                  20
====== ================================================================================ =====

The PLL sits on the south edge east of the centre. Its 30 um keep-out reaches
the south edge, and only ``avdd`` and ``avss`` are placed there, directly
below the PLL's own supply pins.

6 Programming
=============

The host programs the block through the register port. The sequence after a
chip reset is given below.

==== ========================================================================================
Step Action
==== ========================================================================================
1    Poll ``STATUS`` (0x02) until ``PLL_LOCK`` is 1 and ``MAIN_RESET`` is 0.
2    Write 1 to ``STATUS.RESET_SEEN`` to clear the mark of the reset.
3    Write the staged set: ``REPETITIONS`` (0x04), ``SHIFTS`` (0x05), ``CELL_ID`` (0x06) and
     ``THRESHOLD`` (0x07).
4    Write 1 to ``COMMIT`` (0x08) before the first tone of the occasion that must use the set.
==== ========================================================================================

``REPETITIONS`` holds the number of repetitions ``R`` of a window minus 1.
``PSHIFT`` should be ``log2(2R)`` rounded up (8 at 128 repetitions) and
``DSHIFT`` 3. ``THRESHOLD`` is 16 times the peak-to-mean ratio that a
detection needs. A new set is written in the same way at any time and is used
from the next window start, and a window never takes part of a set.

The main domain needs ``clk_main`` to enter reset cleanly. Before the host
clears ``PLL_CONTROL.ENABLE`` (0x03), it must set ``CONTROL.SOFT_RESET``
(0x01) and wait until ``STATUS.MAIN_RESET`` is 1. It should do the same before
it changes ``PLL_CONTROL.TRIM``, which drops LOCK and resets the main domain
in any case. To resume, it writes ``PLL_CONTROL``, waits until
``STATUS.PLL_LOCK`` is 1, clears ``SOFT_RESET``, waits until ``MAIN_RESET`` is
0 and clears ``RESET_SEEN``. A ``RESET_SEEN`` found set at any other time shows that a
lock loss reset the main domain, which discards the window in progress and
clears the counters.

7 Hand-off views
================

The Makefile builds the views below from the routed top level, in the top
level's build folder. The PLL is a black box in each of them, and its own
views come from its owners.

========================= ======================================================================
View                      Contents
========================= ======================================================================
GDS                       layout of ``npd_top`` with its partitions and SRAMs
LEF                       abstract of ``npd_top``: outline, pins and routing obstructions
Liberty                   timing model of the ports at the slow, typical and fast corners
netlist                   gate-level Verilog of ``npd_top`` and ``npd_corr``
SPEF                      extracted parasitics of the routed top and partitions
SDC                       constraints of ``npd_top`` in ``func`` and ``shift``
========================= ======================================================================

8 Status
========

Sign-off status is given in the README.
