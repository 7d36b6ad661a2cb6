.. ============================================================================
.. release_notes.rst : Ingalls-NPD release 1.3
.. ============================================================================

================================
Ingalls-NPD release 1.3 notes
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

Release 1.3 is a base-layer release of the top. It repairs two faults of
releases 1.1 and 1.2 in the top's RTL, carries release 1.2's register-file
change in ``rtl/``, rebalances the top's clock groups and holds its report
outputs longer (Section 3). The partition is unchanged. ``VERSION`` holds 1.3, and ``REVISION`` reads
0x0002.

2 Status
========

Release 1.3 passes sign-off at both levels. Its release run R37, ``make
signoff`` from a clean clone of commit d904bd2 (record
``runs/r37_release_run.rst``), gave the verdicts below with the lock
compared.

=================== ================ ==============================================
Level               Verdict          Checks
=================== ================ ==============================================
``npd_corr``        SIGNOFF PASS     30 passed
``npd_top``         SIGNOFF PASS     31 passed on the derated partition views
=================== ================ ==============================================

Every own check passed on the top with its bad inputs, clock insertion
included, and ``signoff/pending`` is empty. The partition's GDS carries the
SHA-256 sum of releases 1.1 and 1.2. ``make handoff RUN=R37`` wrote the
views, and their check and the chip-level constraints' check passed.

3 Changes from release 1.2
==========================

3.1 Repairs
-----------

The rules are given in the Ingalls-NPD preamble detector specification,
Sections 4.2 and 6.2, and in the Ingalls-NPD interface, Sections 2, 5 and
6.2. Each repair has a row in the Ingalls-NPD design review, Section 7.

* A window whose input lost a repetition marked with ``tone_window`` is
  closed without reports. Each stored bank carries a mark that a repetition
  was dropped or discarded since the previous stored bank, and the
  sequencer closes the open window on it. In releases 1.1 and 1.2 a lost
  marked repetition followed by one with ``t = 1`` let the open window take
  the next occasion's bank and report the sum of two occasions.
* Every main-domain reset lasts at least 12 ``clk_main`` cycles, so
  ``STATUS.MAIN_RESET`` reads 1 and ``STATUS.RESET_SEEN`` is set for each
  one. In releases 1.1 and 1.2 a LOCK dip of one to three ``clk_main``
  cycles could reset the main domain without either. The chip reset's
  release is not delayed.
* The status copy's request is reset by the chip reset alone, so a copy in
  flight when a main-domain reset asserts completes with one snapshot.
* ``REVISION`` reads 0x0002.

The new bench cases are ``lost_cut`` and ``lost_drop``, which lose a marked
repetition by a cut and by a drop, and ``lock_dips``, which drops LOCK for
one, two and three ``clk_main`` cycles at 16 phases each in the PLL model
(``+lock_dips``). On the RTL of release 1.2 they fail: ``LOST_WINDOWS``
read 0 and ``WINDOWS_DONE`` 1, reports of the merged window left, and 21 of
48 dips left ``RESET_SEEN`` clear. The bench has 12 runs.

3.2 Register-file change in the RTL
-----------------------------------

The PLL disable interlock on ``PLL_CONTROL.ENABLE`` and ``REVISION`` at 0x09,
which release 1.2 made with spare cells and metal alone, now stand in
``rtl/``, with their bench cases and model. The top is built from that RTL,
and the metal-only ECO is no longer part of ``make signoff`` or CI.

3.3 Clock balance
-----------------

The top's ECO stage now takes balance stages out of any clock group more
than 0.10 ns late at the slow corner (0.25 ns before), with a guard band of
0.15 ns on the fast corner's scaled offset. Three south groups and the
clock of ``u_tbuf1`` had stayed 0.19 to 0.23 ns late in run R33, which set
the main clock's derated skew at 0.682 ns. It is 0.578 ns in R37, against
0.6 ns (runs R33 and R34).

3.4 Output hold
---------------

The top's ECO stage also holds every output port to its hold target of
0.10 ns at the fast corner, with a delay cell ahead of the port buffer
(``ECO_HOLD_PORTS``). The chip-level constraints give each output bus the
earliest change of any of its bits, and ``rpt_data`` changed 0.164 ns after
``ctl_clk`` at the fast corner in the layout of runs R34 and R35, 0.011 ns
before the capture
register of the constraints' check could take it. With eight delay cells on
``rpt_data`` the top's hold is +0.090 ns and the report hold at the
``ctl_clk`` pin +0.221 ns (runs R36 and R37).

3.5 Documents
-------------

The specification and the interface state five rules that they left open:
a processed bank is freed 4,800 to 5,000 cycles after its hand-over, a bank
of no open window within 8 cycles, a dropped repetition counts no framing
error, a lost repetition closes its window whether or not it is marked, and
``repetition_cycles`` is taken over windows whose final repetition finds
the sequencer idle.

4 Building earlier releases
===========================

Release 1.2 is built from commit 2bd6763, where ``make signoff`` also makes
its metal-only ECO. Its ECO scripts, patch and sign-off configuration stay
in the tree (``eco/``, ``flow/eco.mk``, ``flow/common/metal_eco.tcl``,
``flow/common/metal_eco_route.tcl``, ``flow/common/metal_eco_close.tcl``,
``flow/common/eco_wires.tcl``, ``signoff/npd_top_eco1.toml``) and run at
that commit. Release 1.1 is built from commit 4d47fc7 and release 1.0 from
commit 51263dc.

5 What was run
==============

Release run R37 rebuilt both levels from RTL with ``make signoff
NUM_THREADS=12``, wrote the derated partition views, judged ``npd_corr``
and ``npd_top`` with the lock compared, and ran the own checks with their
21 bad inputs. ``make handoff RUN=R37`` then wrote the views with the
chip-level constraints and checked them. Run R33 built release 1.3 first
and found the skew miss, run R34 made the ECO stage with the new balance,
release run R35 signed it off but was stopped in its hand-off, whose
chip-level check had failed on the same layout, and run R36 made the ECO
stage with the output hold. CI's checks (lock, design, bench, mutants and
coverage at both levels, the partition through placement and the early
checks) ran on the release commit.

6 Open items
============

* A disable written while ``STATUS.MAIN_RESET`` reads 1 can still stop
  ``clk_main`` with the main domain out of reset, in the three ``clk_ref``
  cycles after a lock-loss reset ends, or on the restart for up to four
  cycles when it takes effect in the last two cycles of a held reset. The
  block recovers on the next enable. A stray ``PLL_CONTROL`` write with a
  new ``TRIM`` gives one lock-loss reset. No bench case steps a disable
  across the end of a short reset.
* The status copy's repair has no test that tells it from the old copy,
  because the 12-cycle hold already keeps the old copy clear of the load.
* The chip-level windows are each the worst of their bus and assume a sharp
  edge at the pin.
* The tone input registers lie up to 1.5 mm from their pins.
* The thinnest margins are the partition's hold (+0.068 ns at the fast
  corner, alone and inside the flat design) and the top's hold (+0.090 ns,
  output hold of ``rpt_data``).
* The checkers bound inside the design run only in ``tb/run.sh`` and CI.
  The partition's surviving mutants are 9, 96, 100 and 105, and the top's
  4, 98, 102, 103 and 104. 96, 100, 103 and 104 are judged by reading the
  RTL.
* ``LOST_WINDOWS`` saturation has no test (about 3 x 10^8 cycles).
* Power figures rest on the SRAMs' and the PLL's own models and are
  estimates.
