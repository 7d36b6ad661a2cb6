.. ============================================================================
.. release_notes.rst : Ingalls-NPD release 1.1
.. ============================================================================

================================
Ingalls-NPD release 1.1 notes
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

Release 1.1 is the commit and the run named in Section 2, and ``VERSION``
holds 1.1. It keeps the function, ports, registers and outline of release
1.0 and mends what a review of the hand-off found (Section 3). The RTL is
unchanged since release 1.0. The function, ports and registers are those of
the Ingalls-NPD preamble detector specification and the Ingalls-NPD
interface, and the notes for the chip team are the Ingalls-NPD integration
notes.

Release 1.0 stays buildable from commit 51263dc (release run R22 of commit
0de0e3f).

2 Status
========

Release 1.1 is signed off. The release run R27, ``make signoff`` then
``make handoff RUN=R27`` from a clean clone of commit 631f4b7 with the
specification's locked limits beside it, at 12 threads, gave the lines below
(record ``runs/r27_release_run.rst``).

::

    SIGNOFF PASS npd_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed, with each of its bad inputs failing as it must, and
the hand-off views passed their one-sided check. ``signoff/pending`` holds
no item. The commits after 631f4b7 change only documents and run records.

Two runs came before it. R24 was started on an earlier commit and moved
forward while it ran. Its first attempt failed on the sign-off bench's
binding of checkers inside the design and on a crash in the route stage's
antenna fallback, and its second stopped before its end
(``runs/r24_release_run.rst``). R25, of commit ab9a69d, passed sign-off at
both levels and every own check with the figures of R27, but two bad inputs
did not show their outcome, since they had been set against release 1.0's
slack and clock cells (``runs/r25_release_run.rst``).

3 Changes from release 1.0
==========================

The changes are listed below with their reasons. Each is a case of the
Ingalls-NPD design review, Section 4.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - Case
     - Change
     - Reason
   * - U1
     - The Liberty views are written from flat timing of the signed-off
       netlists and extractions with the sign-off derates, one corner a
       session. The forwarded-clock ports get their timing per corner in the
       functional SDC. The view check is one-sided and fails on any arc or
       figure kinder than flat timing by more than 10 ps.
     - The views of release 1.0 left out OCV and were up to 0.16 ns kinder
       than the design, and the check accepted 2% of the period either way.
   * - U2
     - Flat timing times all six forwarded-clock relations from ``fe_clk``
       and ``ctl_clk`` at the slow and fast corners with the sign-off
       derates and uncertainty. The clock insertion check gives the
       forwarded clocks' offset at every corner.
     - Only two relations were timed from the pins, and the offset only at
       the slow corner.
   * - U3
     - The bench asserts the chip reset, the soft reset and the lock loss
       each alone while tones stream, while the lanes accumulate, with a
       report held and with ``rpt_ready`` toggling, and sends ``tone_first``
       and a register access on the first edge after each release.
     - Every reset started after the tone input had gone quiet.
   * - U4
     - Checkers bound from the bench hold the broadcast, first-write and
       accumulate latencies. Each fails on a copy of the RTL with one stage
       added.
     - The three known risks had no check.
   * - U5
     - The top's clock sinks are balanced by chains of ``sg13g2_buf_2``
       stages, and no delay cell is left in a clock tree. The ECO's clock
       balance targets the partition's own mean latency and is decided at
       the slow corner with the fast corner as a guard. The clock insertion
       check fails on a delay cell.
     - The delay cells followed the corners poorly, and skew at the fast
       corner was never measured.
   * - U6
     - The flat timing check prints both ``u_pll/LOCK`` wires' paths at the
       slow and fast corners and fails on a missed bound. The excuse of the
       synchronizers' first stages quotes the timer's message.
     - The bound was shown only on the previous outline.
   * - U7
     - The bench counts the lane clock's edges while a lane is idle and
       checks that the coherent grid is written only in update slots.
     - These mutants survived release 1.0's bench.
   * - U8
     - The top is placed timing-driven, without keeping the placer's trial
       buffers.
     - Placement without timing cost the top its setup margin.
   * - U9
     - The floorplan check accepts in the PLL keep-out only the wires of one
       route from its edge to a PLL pin. The top's grid is blocked over the
       keep-out, and the PLL's supply feeds cross it straight.
     - The check accepted any strap of a net with a PLL pin, and release
       1.0's grid had straps in the keep-out.
   * - U10
     - The top's scan-chain limit is derived from a shift-time budget.
     - The limit of 1,300 was the synthesized estimate.
   * - U11
     - The route stage puts a large buffer ahead of a gate that the diode
       rounds leave over the antenna limit.
     - One net kept a Metal2 ratio of 336 against 200 after timing-driven
       placement.

4 Targets
=========

The targets and the figures of the release run are given below, with
release 1.0's figure beside each. A figure marked as an estimate rests on a
typical-only or abstract model.

=============================================== ===================== =================================
Target                                          Release 1.0 (R22)     Release 1.1 (R27)
=============================================== ===================== =================================
repetition of both antennas, at most 5,000      4,876 cycles          4,876 cycles, bench ``workload``
partition utilization, 52%                      52.8%                 52.8%, capped by the goal
partition die, at most 1,360,000 um2            1,359,227 um2         1,359,227 um2
top die, at most 7,860,000 um2                  7,856,206 um2         7,856,206 um2
partition setup, slow, 5% OCV                   +0.118 ns             +0.118 ns
partition hold, fast                            +0.068 ns             +0.068 ns
top setup, port budgets, slow                   +0.105 ns             +0.344 ns
top hold, fast                                  +0.079 ns             +0.097 ns
flat setup, slow                                +0.078 ns             +0.344 ns
flat hold, fast                                 +0.068 ns             +0.068 ns
forwarded relations at the pins, worst          not timed in full     +0.244 ns (report hold, fast)
insertion 5.1 ns, flat, slow                    3.137 ns              3.223 ns (late derate 1.05)
skew 0.6 ns, flat, slow / fast                  0.308 ns / --         0.384 ns / 0.137 ns
forwarded clocks, 0.20 ns from the mean         -0.037, -0.001 ns     within 0.055 ns at every corner
PLL control pins, 1.5 ns setup, 0.8 ns hold     27.0 / 0.160 ns spare 26.3 / 0.170 ns spare
partition static drop, 2.0% share               0.075%                0.075%
top static drop, 1.0% share                     0.29%                 0.40% (VSS), 0.35% (VDD)
analog pair drop, 12 mV                         0.68 mV               0.68 mV
analog strap current, 90 mA LEF limit           3.0 mA                3.0 mA
partition power at the workload, typical        20.9 mW               20.9 mW (estimate)
top power at the workload, typical              116.0 mW              116.9 mW (estimate)
DRC and LVS                                     clean                 clean at both levels
mutants, 26 of 30 and 14 of 20 in control       29/30, 16/20          29/30, 16/20 at each level
line and branch coverage, 90%                   100%, 98.4% / 99.2%   100%, 98.4% / 99.2%
=============================================== ===================== =================================

5 What was run
==============

The release run rebuilt both levels from RTL to GDS in a clean clone, the
ECO stages included, and ran the sign-off command on each with ``--record``,
which compared the lock and wrote the main figures to ``runs/signoff.csv``.
It then ran the own checks on the final databases: the four-state reset
simulation, the scan flush through every chain of both levels, the
floorplan check on both final databases, flat timing of both levels with
the PLL pins, the LOCK bound and the six forwarded-clock relations at the
slow and fast corners, clock insertion and skew at the slow, typical and
fast corners, the analog pair, and the bad inputs of each. ``make handoff``
then wrote the views, compared them with what sign-off judged, wrote the
manifest (``runs/r27_handoff_manifest.txt``) and read each Liberty view back
against flat timing of its netlist and extraction.

CI ran on the release commit: the sign-off command's lock, design, bench,
mutant and coverage checks at both levels, the bench with its bound
checkers and their five checker cases, the partition's flow through
placement with its early checks, and the own checks' bad inputs that need no
layout.

The stricter copy of the kit's antenna deck, in which a diode reached only
through a higher metal protects nothing, ran on the top's GDS with the
partitions merged (run R25's GDS, whose SHA-256 equals R27's, 23 minutes),
and found one gate over its limit (Section 6). No ECO to the frozen RTL was asked, so no functional
patch was made or judged.

6 Open items
============

The open items are listed below. None is a sign-off item.

* The thinnest margins are the partition's hold (+0.068 ns at the fast
  corner, alone and inside the flat design), the top's hold (+0.097 ns) and
  the forwarded report hold at the ``ctl_clk`` pin (+0.244 ns, fast).
* The clock of the tone buffer SRAM ``u_tbuf1`` arrives about 0.22 ns after
  the registers' mean at the slow corner, and is the latest sink. Taking a
  balance stage out would put it more than 0.05 ns early at the fast corner.
* The top's static drop rose from 0.29% to 0.40% on VSS, at the PLL's pins,
  since the PLL's feeds now cross the keep-out to the first TopMetal2 pair
  north of it. It stays within the 1.0% share.
* The checkers bound inside the design run only in ``tb/run.sh`` and CI,
  since the sign-off bench may not reach inside the design. Sign-off's
  mutant figures therefore do not count them. Mutants 92, 96, 100, 103 and
  104 are judged to leave the ports unchanged by reading the RTL, not by a
  proof.
* ``LOST_WINDOWS`` saturation has no test. Each lost window takes a full
  repetition and the processing of a bank, so 65,536 of them need about
  3 x 10^8 cycles, and a preload would reach inside the design.
* The ``u_pll/LOCK`` synchronizers' first stages stay excused from the
  flow's constraint check, since sign-off refuses both forms that would
  clear it. Their bound is met and reported (run R27's record).
* The hand-off Liberty views give the ``tone_*`` and ``rpt_*`` ports no arcs,
  since Liberty relates a check only to an input clock pin. Their timing
  is given in the functional SDCs and the integration notes. The views'
  pins hold no ``VDD`` and ``VSS``, and their area is the cells' area.
* The stricter antenna deck marks one gate, the input of the top's repair
  buffer ``fanout8826`` in the north band (net ``net11469``), at a
  cumulative ratio of 200.4 against 200 from Metal4 up. The kit's own deck
  in sign-off passes it, and it is left as it is.
* Power figures rest on the SRAMs' and the PLL's own models and are
  estimates. The PLL's views are written from its stated figures.
* ``make handoff`` takes about 13 minutes and the own checks'
  bad-input cases about 28 minutes of the release run.
