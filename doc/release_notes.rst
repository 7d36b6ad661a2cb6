.. ============================================================================
.. release_notes.rst : Ingalls-NPD release 1.0
.. ============================================================================

================================
Ingalls-NPD release 1.0 notes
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

Release 1.0 is the commit and the run named in Section 2. ``VERSION``
holds 1.0. The
function, ports and registers are those of the Ingalls-NPD preamble
detector specification and the Ingalls-NPD interface, and the notes for the
chip team are the Ingalls-NPD integration notes.

2 Status
========

Release 1.0 is signed off. The release run R22, ``make signoff`` then
``make handoff RUN=R22`` from a clean clone of commit 0de0e3f with the
specification's locked limits beside it, at 12 threads, gave the lines
below (record ``runs/r22_release_run.rst``).

::

    SIGNOFF PASS npd_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed, with each of its bad inputs failing as it must, and
the hand-off views passed their check. ``signoff/pending`` holds no item.

The run before it, R21 from commit edd0ae4, gave the same verdicts and
figures, and failed only on two bad-input cases of the own checks: one
whose tolerance the rebalanced clocks now meet, and one script without
execute permission (``runs/r21_release_run.rst``). Commit 0de0e3f mends both
and changes nothing that the flow or sign-off reads.

3 Targets
=========

The targets and the figures of the release run are given below. A figure
marked as an estimate rests on a typical-only or abstract model.

=============================================== ================================= =============================
Target                                          Figure                            Run
=============================================== ================================= =============================
repetition of both antennas, at most 5,000      4,876 cycles                      R22, bench ``workload``
partition utilization, 52%                      52.8%, capped by the goal         R22, floorplan check
partition die, at most 1,360,000 um2            1,359,227 um2                     R22, sign-off ``goals``
top die, at most 7,860,000 um2                  7,856,206 um2                     R22, sign-off ``goals``
partition setup, slow, 5% OCV                   +0.118 ns                         R22
partition hold, fast                            +0.068 ns                         R22
partition static drop, 2.0% share               0.075%                            R22
partition power at the workload, typical        20.9 mW (estimate)                R22
top setup and hold, port budgets                +0.105 / +0.079 ns                R22
flat setup and hold                             +0.078 / +0.068 ns                R22, flat timing
insertion 5.1 ns, skew 0.6 ns                   3.137 ns, 0.308 ns                R22, clock insertion
forwarded clocks, 0.20 ns from the mean         fe_clk -0.037, ctl_clk -0.001 ns  R22, clock insertion
PLL control pins, 1.5 ns setup, 0.8 ns hold     27.0 ns and 0.160 ns spare        R22, flat timing
top static drop, 1.0% share                     0.29% (VSS), 0.24% (VDD)          R22
top power at the workload, typical              116.0 mW (estimate)               R22
analog pair, 12 mV                              0.68 mV                           R22
DRC and LVS                                     clean at both levels              R22
mutants, 26 of 30 and 14 of 20 in control       29 of 30 and 16 of 20, both       R22
line and branch coverage, 90%                   100% and 98.4% / 99.2%            R22
=============================================== ================================= =============================

4 What was run
==============

The release run rebuilt both levels from RTL to GDS in a clean clone, the
ECO stages included, and ran the sign-off command on each with ``--record``,
which compared the lock and wrote the main figures to ``runs/signoff.csv``.
It then ran the own checks on the final databases: the four-state reset
simulation, the scan flush through every chain of both levels, the
floorplan check on both final databases, flat timing of both levels with
the PLL pins and the forwarded clocks, clock insertion and skew, the analog
pair, and the bad inputs of each. ``make handoff`` then wrote the views,
compared them with what sign-off judged, wrote the manifest
(``runs/r22_handoff_manifest.txt``) and read each Liberty view back against
its netlist and extraction. CI passed on the release commit.

The stricter antenna deck, which stands in for the partition inputs'
antenna rule that sign-off cannot read, found no marker on the top's GDS of
run R21, whose SHA-256 equals R22's. No ECO to the frozen RTL was asked, so
no functional patch was made or judged.

5 Known limits
==============

- The thinnest margins are the partition's hold (+0.068 ns at the fast
  corner, alone and inside the flat design), the flat design's report
  setup path from ``rpt_ready`` (+0.078 ns) and the top's hold (+0.079 ns).
- The hand-off Liberty views leave out OCV derates, so their setup and hold
  arcs are up to 0.16 ns optimistic against flat timing, and the top's
  functional view cannot carry the ``tone_*`` and ``rpt_*`` ports, which are
  timed to ``clk_main`` from inside the block.
- Power figures rest on the SRAMs' and the PLL's own models and are
  estimates.
- Mutants that survive are listed in the run records R09 and R18, with their
  reasons.
