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

Release 1.0 is not signed off. The release run R18, ``make signoff`` from a
clean clone of commit f1a25df with the specification's locked limits beside
it, gave ``SIGNOFF PASS npd_corr`` with the lock compared and the die-area
goal met, and ``SIGNOFF FAIL npd_top``: the top's route stage stopped when
OpenROAD crashed while removing chains of buffers that setup repair had
strung on the global routes, with the slow corner at -0.333 ns. No routed top
exists at the new outline, so every layout check of the top failed, the own
checks stopped at the scan flush and ``make handoff`` refused to start. The
record of the run is ``runs/r18_release_run.rst``.

The previous outline (a partition die of 1,421.28 x 963.90 um, 51.3% full)
was signed off at both levels by runs R07 and R13 and rebuilt clean by run
R14. It missed the partition's 52% target and the die-area goals that the
specification added later.

3 Targets
=========

The targets and the figures of the release run are given below. A figure
marked as an estimate rests on a typical-only or abstract model.

=============================================== ================================= =============================
Target                                          Figure                            Run
=============================================== ================================= =============================
repetition of both antennas, at most 5,000      4,876 cycles                      R18, bench ``workload``
partition utilization, 52%                      52.8%, capped by the goal         R18, floorplan check
partition die, at most 1,360,000 um2            1,359,227 um2                     R18
top die, at most 7,860,000 um2                  7,856,206 um2 from the floorplan  R18, not judged
partition setup, slow, 5% OCV                   +0.118 ns                         R18
partition hold, fast                            +0.068 ns                         R18
partition static drop, 2.0% share               0.075%                            R18
partition power at the workload, typical        20.9 mW (estimate)                R18
top setup and hold, port budgets                +0.024 / +0.073 ns                R19, stage run
flat setup and hold                             -0.017 / +0.062 ns                R19, flat timing
insertion 5.1 ns, skew 0.6 ns                   3.462 ns, 0.636 ns (missed)       R19, clock insertion
top static drop, 1.0% share                     0.29% (VSS), 0.24% (VDD)          R19
analog pair, 12 mV                              0.68 mV                           R19
DRC and LVS                                     clean at both levels              R18, R19
mutants, 26 of 30 and 14 of 20 in control       29 of 30 and 16 of 20, both       R18
line and branch coverage, 90%                   100% and 98.4% / 99.2%            R18
=============================================== ================================= =============================

4 What was run
==============

The release run R18 rebuilt both levels from RTL in a clean clone at 12
threads. The partition went through every stage, its ECO and sign-off, which
compared the lock and recorded its figures in ``runs/signoff.csv``. The top
went through synthesis, floorplan, scan, grid, placement with 11 spare
clusters and its clock tree, and stopped in routing. Its sign-off then ran
the lock, design, bench, coverage and mutant checks, which passed, and
failed the layout checks. The four-state reset simulation passed. CI passed
on the release commit (16 of 16 steps, 974 s).

Stage run R19 took the top from R18's clock tree database and routed it
with setup repair by sizing only, then ran the top's sign-off and the own
checks on it (``runs/r19_top_no_buffering.rst``).

Not run in the release run: the top's layout checks, flat timing, clock
insertion and skew, the analog pair, the scan flush, the floorplan check on
final databases, the own checks' bad inputs on final databases, the hand-off
and the hand-off views' check. The hand-off and its check were run on the
previous outline's databases only, during development.

5 Open items
============

The open items are listed in ``signoff/pending``. The main ones are given
below.

- The top's route stage. Setup repair on the global routes strings buffers
  in chains, and removing them while the router holds the routes crashes
  OpenROAD. The top now repairs by sizing only (commit df4e5ea). The stage
  run R19 of the top from R18's databases with that setting routed clean and
  gave ``SIGNOFF PASS npd_top`` (29 passed, lock not compared), with setup
  +0.024 ns, hold +0.073 ns and the static drop at 0.29% on VSS.
- Flat timing of R19 misses by 17 ps on the path from ``rpt_ready`` to the
  report queue's count register, and its flat clock skew is 0.636 ns
  against 0.6 ns. Both come from the north band's clock group, which is
  clocked about 0.28 ns ahead of the mean.
- Every layout check of the top, and the own checks and hand-off that need a
  routed top.
- The hand-off views leave out OCV derates, so their setup and hold arcs are
  up to 0.16 ns optimistic against flat timing, and the top's functional
  view cannot carry the ``tone_*`` and ``rpt_*`` ports, which are timed to
  ``clk_main`` from inside the block.
- Mutants that survive are listed in the run records R09 and R18, with their
  reasons.
