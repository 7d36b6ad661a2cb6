.. ============================================================================
.. release_notes.rst : Ingalls-NPD release 1.2
.. ============================================================================

================================
Ingalls-NPD release 1.2 notes
================================

1 Release
=========

Ingalls-NPD detects NB-IoT random-access preambles (NPRACH, 3.75 kHz) in the
uplink baseband of a LEO satellite payload. It takes the front end's FFT
tones of 48 subcarriers on two antennas, correlates them against 16 delay
and 5 residual-Doppler hypotheses for every start subcarrier in four
hardened partitions, adds antennas and repetitions non-coherently, and
reports each start whose peak clears a noise-floor threshold. The block is
``npd_top`` in IHP SG13G2 at 122.88 MHz, 3,195.84 x 2,458.26 um, with four
partitions ``npd_corr`` of 1,421.28 x 956.34 um, 18 SRAMs and the PLL
``pll_122m88`` as a black box.

Release 1.2 is a metal-only ECO of release 1.1's top. It keeps the base
layers of release 1.1 and changes the top's register file with spare cells
and the metal and via layers alone (Section 3.1). It also mends what a
review of release 1.1 found (Section 3.2). ``VERSION`` holds 1.2.

2 Status
========

Release 1.2 passes sign-off at every level. Its release run R32, ``make
signoff`` from a clean clone of commit 0004caf (record
``runs/r32_release_run.rst``), gave the verdicts below with the lock
compared.

=================== ================ ==============================================
Level               Verdict          Checks
=================== ================ ==============================================
``npd_corr``        SIGNOFF PASS     30 passed
``npd_top``         SIGNOFF PASS     31 passed on the derated partition views
``npd_top-eco1``    SIGNOFF PASS     32 passed, 41 nets routed again against the
                                     plan's 41, no cell added, removed, moved or
                                     resized
=================== ================ ==============================================

Both base GDS carry the SHA-256 sums of release 1.1, so make rebuilt
release 1.1's databases unchanged. The own checks passed on both tops
except clock insertion, where the main clock's skew with OCV misses its
target (Section 6), which ``signoff/pending`` lists. ``make handoff RUN=R32``
wrote the views from the ECO'd top.

3 Changes from release 1.1
==========================

3.1 Register file ECO
---------------------

The changes at the registers are given in the Ingalls-NPD interface,
Sections 5 and 7.

* A write of ``PLL_CONTROL.ENABLE`` = 0 takes effect only while
  ``STATUS.MAIN_RESET`` is 1 on the edge on which the write takes effect,
  and ``TRIM`` is written as before. In release 1.1 a disable took effect at
  any time.
* ``REVISION`` at 0x09 reads 0x0001 and ignores writes. Release 1.1 reads 0
  there.

``rtl/`` and the scripts that build the databases are unchanged, so that
make rebuilds release 1.1's databases. The RTL and bench change is the
patch ``eco/npd_top_eco1.patch``, which make applies to a copy
(``make eco-source``). The metal-only ECO stage maps the gate list
``eco/npd_top_eco1.tcl`` onto 16 spare cells of four clusters of the top,
found by query, routes 41 nets again and adds, removes, moves or resizes no
cell (the Ingalls-NPD integration notes, Section 7.3). Its sign-off
configuration ``signoff/npd_top_eco1.toml`` holds the base layers, pins and
outline to release 1.1's final database, proves the spare mapping against
the patched RTL synthesized again, and bounds the cell and net changes by
goals.

The patched bench adds the release 1.2 cases, and runs several cases in
one run where ``+test`` names them joined by colons, with a chip reset
between them, so that its 20 cases fit in 11 runs. The new cases are: a disable while the main
domain runs is ignored with the workload's reports unchanged, a disable
after a soft reset stops the PLL and a later enable brings the block back,
a disable during a lock loss, and ``REVISION`` with 0x08 and 0x0A
unchanged. A review of the change, made before the patch was finished,
found two outcomes that the change leaves as specified (design review
E1 and E2), which the interface now states.

3.2 Corrections from the review of release 1.1
----------------------------------------------

Each correction has a row in the Ingalls-NPD design review, Section 6.

=== ==================================================================== =======================================
No. Correction                                                           Result
=== ==================================================================== =======================================
1   The top is judged on partition views whose check arcs come from      no slack moved, func setup +0.344 ns,
    flat timing with the sign-off derates (``make derated-views``)       hold +0.097 ns (R32)
2   Main-clock skew is judged with the sign-off derates and common-path  0.647 ns against 0.6 ns at the slow
    pessimism removed, beside the nominal spread                         corner, pending (R32)
3   The net into ``fanout8826`` is routed again in the ECO               cumulative ratio 199.7 to 121.5 up to
                                                                         Metal4 (flow's antenna report, R32)
4   Specification 9.2 describes the tone input as built                  documents
5   The scan-chain limit is stated as the design's own choice, with the  documents
    shift time per pattern
6   ``ref_clk`` is stated at 25 MHz in shift, as the limits time it      documents
7   The lane checker watches every bank, and fails on a bank 1 patch     CI case ``delay_lane_bank1``
8   Records mended, and ``make signoff`` leaves ``runs/signoff.csv``     documents, ``make record-figures``
    as committed
9   Chip-level SDC of the ``tone_*`` and ``rpt_*`` ports for each corner 1,020 relations, none kinder than flat
    (``npd_top_chip_CORNER.sdc``), and the derate that the views expect  timing by over 2 ps (R32's hand-off)
=== ==================================================================== =======================================

The sign-off command's own clock skew of 0.564 ns at the top is that of
``clk_ref`` over its 258 sinks at the top (``pll_trim[3]_reg`` latest,
``u_regfile.pshift[0]_reg`` earliest), not of the main clock, which reads
0.247 ns by the same rule.

4 Building earlier releases
===========================

Release 1.1 is built by ``make signoff`` without the ECO targets, that is
``make signoff-corr signoff-top`` and ``make handoff HANDOFF_TOP=npd_top``,
or from commit 4d47fc7, where its own notes stand. Release 1.0 stays
buildable from commit 51263dc.

5 What was run
==============

Release run R32 rebuilt both levels from RTL with ``make signoff
NUM_THREADS=12``, wrote the derated partition views, made the ECO, judged
``npd_corr``, ``npd_top`` and ``npd_top-eco1`` with the lock compared, and
ran the own checks of both tops with their 21 bad inputs. ``make handoff
RUN=R32`` then wrote the views of the ECO'd top with the chip-level
constraints and checked them. Stage run R31 made the ECO stage that holds
the other nets (``runs/r31_eco_scratch_route.rst``), after release run R29
had failed the ECO configuration on 48 nets routed again against the plan's
38. CI's checks of the ECO configuration (lock, design, bench, mutants and
coverage on the patched copy) ran on the release commit.

6 Open items
============

* The main clock's skew at the slow corner with OCV is 0.647 ns against
  0.6 ns (latest ``u_tbuf1`` SRAM clock, earliest a partition 1 lane flop).
  Its fix, the tree's balance, needs a base-layer release.
* A disable written in the three ``clk_ref`` cycles after a lock-loss reset
  ends, while ``STATUS.MAIN_RESET`` still reads 1, stops ``clk_main`` with
  the main domain out of reset. The block recovers on the next enable. A
  stray ``PLL_CONTROL`` write with a new ``TRIM`` gives one lock-loss reset.
* The chip-level windows are each the worst of their bus (up to 0.97 ns
  pessimistic on ``rpt_data`` at the slow corner) and assume a sharp edge at
  the pin.
* The tone input registers lie up to 1.3 mm from their pins. Moving them to
  the pins needs a base-layer release.
* The thinnest margins are the partition's hold (+0.068 ns at the fast
  corner) and the top's hold (+0.097 ns).
* Three nets outside the change were routed again so that the change could
  reach its spare pins, a clock leaf net (``clknet_leaf_17_north_group_1_clk``)
  among them. The ECO plan lists them.
* The checkers bound inside the design run only in ``tb/run.sh`` and CI, and
  mutants 92, 96, 100, 103 and 104 are judged by reading the RTL. The ECO'd
  top's survivors are those of ``npd_top`` (4, 98, 102, 103 and 104).
* ``LOST_WINDOWS`` saturation has no test (about 3 x 10^8 cycles).
* Power figures rest on the SRAMs' and the PLL's own models and are
  estimates.
