.. ============================================================================
.. design_review.rst : Ingalls-NPD plan review findings and fixes
.. ============================================================================

==========================
Ingalls-NPD design review
==========================

The plan of Ingalls-NPD was reviewed before design work by reviewers who had
no part in it and who read only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets and kept only the faults
they could show with a failing case. The plan was corrected, and the
Ingalls-NPD preamble detector specification and the Ingalls-NPD interface hold
the corrected rules.

The last column names the test or run that covers each case. Section 5 gives
what those runs have shown so far.

1 First review
==============

The first review found the eleven cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by (planned)
   * - R1
     - high
     - The hop depends on the repetition index ``t`` within an occasion. With
       only a repetition marker on the input, one repetition lost to a framing
       error, a full buffer or a main-domain reset leaves the sequencer's count
       one short. At 16 repetitions only 3 of 16 then read the preamble's
       subcarrier, and every later window stays misaligned.
     - ``tone_window`` marks the first repetition of an occasion. Each bank
       stores its ``t`` and the hop uses it. A window that loses a repetition
       is closed without reports and counted.
     - Bench runs with a framing error, a tone overflow and a main-domain
       reset in mid-window, each followed by a window that must detect its
       preamble.
   * - R2
     - high
     - One fold adds up to ``2 x 32767^2``, so the 256 folds of a
       128-repetition window need 39 bits. A preamble of 8,000 per group
       saturates the 32-bit word on the fifth fold, hypotheses tie, and the
       wrong hypothesis or none is reported.
     - ``I^2 + Q^2`` is shifted right by ``PSHIFT`` (8 at 128 repetitions)
       before the fold. The noise sum is 39 bits.
     - Bench run at 128 repetitions with a full-scale preamble, compared with
       the model.
   * - R3
     - medium
     - Four 16-bit derotated samples clip I and Q separately. A preamble of
       20,000 clips the true hypothesis at 32,767 while a Doppler neighbour
       reaches twice its power, so the Doppler estimate is wrong.
     - The derotated sample is shifted right by ``DSHIFT`` (0 to 3, default
       3) before the add. Saturation remains as a guard.
     - Bench run with full-scale tones, compared with the model.
   * - R4
     - medium
     - Writing without reading in the first slot cleared start 0 alone.
       Start 1 of antenna 1 read antenna 0's total, which counted antenna 0
       twice with a cross term, and the first repetition after a reset read
       uninitialized SRAM.
     - The six slots of symbol group 0 in each antenna write every coherent
       word without reading it.
     - Bench run with a preamble on antenna 0 only. The four-state reset
       simulation shows no unknown at the grids' outputs.
   * - R5
     - high
     - With ``rpt_ready`` registered at its pin and held high, the queue
       learns of each transfer one cycle late and every report is delivered
       twice.
     - ``rpt_ready`` drives the output register's load enable and the queue
       pop directly, in about 3.2 ns at the slow corner. It is the one input
       not registered at its pin.
     - Bench runs with ``rpt_ready`` held high and toggling at random, each
       report counted once. Top timing in ``func``.
   * - R6
     - high
     - With main-domain registers behind the register port, a read during a
       soft reset or before lock held ``reg_ack`` low until the reset ended,
       and only the hung port could end the reset. A LOCK dip also left the
       main domain on its default configuration while read-back showed the
       programmed one.
     - The whole register file is in the ref domain. Status is shadowed there
       with a bit that shows the main domain in reset. The main domain copies
       the configuration after every reset and at each window start.
     - Bench runs ``soft_reset`` and ``lock_loss`` with register reads during
       and in the first cycle after the reset, then a window that must use the
       programmed configuration.
   * - R7
     - medium
     - In shift mode the partitions' reset came from a top register stage
       that was in a chain or clocked late, and the soft-reset bit and LOCK
       could reset the main domain during a shift. Partition segments then
       read back as zeros or slipped a bit.
     - ``test_mode`` drives every main-domain and partition reset pin from
       ``rst_n`` through a multiplexer after the partition reset stage. The
       reset stages, the soft-reset bit and the LOCK synchronizers are kept
       out of the chains.
     - Scan shift simulation through every chain on the final netlists.
   * - R8
     - high
     - Clocking the SRAMs 0.25 ns early used up the 0.6 ns skew and left
       about 0.1 ns of spread for the registers inside a partition, before
       OCV on the unshared part of the tree was counted.
     - SRAM clock pins are balanced with the registers, and an advance of up
       to 0.15 ns is allowed only where a read path needs it. The read path
       was recomputed with the ``sdfrbpq`` setup of 0.31 ns and leaves
       0.60 ns. Skew is the nominal spread at the slow corner, and insertion
       the late-derated latest arrival.
     - The project's insertion and skew script on the routed flat design.
       ``signoff`` timing at both levels.
   * - R9
     - medium
     - Synthesis ceilings of twice the estimates (34,000 and 20,000 cells)
       would pass a 26,000-cell partition, which the 52% outline cannot hold.
       ``signoff`` counts the macros in its utilization (about 70% here).
     - No change to the ceilings, because synthesis settings alone move the
       count by half. The count is reported against the estimate after ABC's
       buffers are removed, ``LANES`` is set from the trial count, and
       utilization is measured by the project's own script as the
       specification defines it.
     - First synthesis report. Utilization script in CI on the placed
       partition.
   * - R10
     - medium
     - The lower central channel carried about 325 wires (the broadcast up
       and back down, 79-bit results from SW and SE, configuration, scan and
       clock) against about 280 usable tracks.
     - The SW and SE broadcast registers sit at the channel mouth and the NW
       and NE ones at the cross, with equal latency. Results travel in four
       beats on 21 bits. The collector lies along the horizontal channel.
     - Top global route with no overflow in the channels, with its congestion
       map in the run record.
   * - R11
     - low
     - At ``LANES`` = 1 a repetition takes about 9,600 cycles and fails the
       fixed 5,000-cycle limit by construction.
     - The limit holds at ``LANES`` = 2. If trial synthesis sets ``LANES`` =
       1, the limit is restated at 10,000 before RTL freeze.
     - The workload run's ``FIGURE repetition_cycles``.

2 Second review
===============

A second review of the corrected plan found the five cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by (planned)
   * - S1
     - high
     - The front end and the controller had no way to receive ``clk_main``,
       which exists only inside the block, so the ``tone_*`` and ``rpt_*``
       budgets had no clock to count from.
     - The clock outputs ``fe_clk`` and ``ctl_clk`` leave the tree on their
       own buffered branches, balanced to the mean register arrival.
     - Top timing in ``func``. The flat insertion and skew script.
   * - S2
     - high
     - Silent input was reported on all 48 starts, because a zero peak meets
       ``1280 x 0 >= THRESHOLD x 0``.
     - A start is detected only when its peak is not zero.
     - Bench run ``silent``.
   * - S3
     - high
     - A soft reset could clear ``rpt_valid`` at any point of a cycle and
       hand the controller a torn report.
     - The request is synchronized to ``clk_main`` and clears ``rpt_valid``
       through its D input before the main-domain reset asserts.
     - Bench run ``soft_reset``.
   * - S4
     - medium
     - A window could start while the host was halfway through writing the
       configuration and take a mix of old and new values.
     - The configuration is a staged set that ``COMMIT`` copies whole into
       the committed set, and the main domain takes the committed set at each
       window start.
     - Bench run ``commit``.
   * - S5
     - low
     - A window cut by a reset was to be counted in ``LOST_WINDOWS`` while the
       same reset clears the counter.
     - A main-domain reset clears the counters and does not count the cut
       window. ``STATUS.RESET_SEEN`` is set by the reset and stays set until
       the host clears it.
     - Bench runs ``soft_reset`` and ``lock_loss``.


3 Review of the signed-off design
=================================

A review of the design as first signed off found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - medium
     - The routed partition filled 51.3% of its core (run R06), under the 52%
       target, because the logic band was sized from its own area alone and
       the rows beside the SRAM rows were not counted, so the die was about
       two rows too tall.
     - The row count is derived from the free area of the whole core (core
       less the SRAM rows and halos) and is the largest that keeps the grown
       cell area at or above 52%. The die is 1,421.28 x 956.34 um, and the
       top follows at 3,195.84 x 2,458.26 um.
     - Partition utilization in the floorplan check on the routed partition;
       sign-off goals ``die_area_um2`` at both levels.
   * - T2
     - high
     - ``fe_clk`` led the registers' mean arrival by 0.165 ns and ``ctl_clk``
       by 0.113 ns (run R13). A tone that changes at the ``fe_clk`` edge then
       changes 0.165 ns before the mean edge, so the tone hold at sign-off
       was kinder than the interface, and a report valid 3.738 ns after the
       mean edge was 3.851 ns after ``ctl_clk``.
     - The interface states that both clocks lie within 0.20 ns of the mean
       arrival. The SDC widens the tone, report and ready windows by that
       tolerance on both sides, and the clock insertion check fails when
       either clock lies further from the mean.
     - Sign-off timing in ``func``; the clock insertion check; the flat
       report of tone hold and report setup counted from the ``fe_clk`` and
       ``ctl_clk`` pins.
   * - T3
     - medium
     - Flat hold inside a partition was +0.008 ns at the fast corner, 16 ps
       worse than the partition alone (+0.024 ns). The flat check read the
       kit's cell Liberty (revision 0.1.4) and sign-off the flow platform's
       (0.1.3), which differ by 16 to 50 ps on the partition's hold
       endpoints. The flow also extracted the fast corner without sign-off's
       12% lower capacitance, so its repair stopped 16 ps short.
     - The flow and the flat check read the Liberty that sign-off reads, and
       the flow extracts with sign-off's capacitance scale at each corner.
       The partition gets an ECO stage that repairs hold to 0.06 ns on
       extraction. The clock slew at the partition pin (145 ps alone, 77 ps
       flat) lies on the shared path and changed nothing.
     - Partition and flat hold side by side in the run records; flat timing
       check.
   * - T4
     - medium
     - The top's static VSS drop was 11.6 mV (0.97% of its 1.0% share), at
       the PLL's own VSS pin. The 3 mA of the PLL ran through a 2 um Metal2
       feed and its via stack to the TopMetal2 strap north of the keep-out.
     - Past the PLL's edge each core supply feed widens to 8 um, which gives
       its via stack four times the cuts. No strap crosses the PLL.
     - Sign-off ``ir`` at the top, with the drop map in the run record.
   * - T5
     - low
     - ``u_pll/LOCK`` gave STA-1554 in the sign-off SDCs, so it was not plain
       that the bound on its wires to the two synchronizers held where the
       design is judged.
     - The timer applies a path delay ``-from`` the pin as an internal start
       point, and the sign-off timing reports list both paths (7.009 and
       7.014 ns of slack at the slow corner). The warning is held off around
       those two lines. The flow SDC's input delay on the pin, which sign-off
       rejects, is removed.
     - Sign-off timing; the LOCK paths in the top's run record.
   * - T6
     - medium
     - The flow's extraction read the PLL control pins up to 64 ps kinder
       than sign-off at the fast corner, so the ECO plan aimed at figures
       that sign-off did not see.
     - As for T3: same Liberty and capacitance scale. On the routed top the
       flow's figures then equalled sign-off's to 0.1 ps.
     - The ECO plan's and sign-off's hold on the PLL pins, in the top's run
       record.
   * - T7
     - medium
     - Neither level had spare cells, so a metal-only change had nothing to
       take over.
     - Clusters of inverters, NAND and NOR gates, a multiplexer, buffers and
       two scan flops, about 1% of each level's cell area, spread over the
       logic, tied off and outside the chains.
     - Sign-off LVS and DRC at both levels; the scan flush counts them apart.
   * - T8
     - medium
     - No bench case drove a tone without ``tone_first`` after the 384th
       while both banks were full, which the interface says is dropped and
       counted.
     - Bench run ``overflow`` drives 2,800 such tones, 2,700 of them while
       both banks are full, and checks ``DROP_TONES`` (3,468 with two dropped
       repetitions), ``LOST_WINDOWS`` and the reports of the windows around
       them.
     - Bench run ``overflow`` on RTL and the final netlists.
   * - T9
     - medium
     - The clean ``make signoff`` of commit 8ef5081 had no record, and its
       clone had no lock beside it, so each level passed one item fewer than
       its stage-by-stage run.
     - Run R14 is recorded. The run that declares sign-off is made from a
       clean clone with the lock beside it.
     - Run records R14 and the release run.
   * - T10
     - medium
     - The top took any partition views that existed, and CI wrote the
       partition's views from its placed database into the same folder, so a
       top could be rebuilt or handed off against placed-partition views.
     - CI's views go to a folder of their own. The top's partition views are
       always made by the partition's make and depend on its final database
       by content, and the hand-off refuses views other than those the last
       passing run judged.
     - CI; ``make handoff``.
   * - T11
     - medium
     - The scan flush counted the scan flops but never compared the count
       with the flops found in the chains, so an unstitched flop passed.
     - The check fails on any difference, with the spare flops counted apart.
     - Scan flush at both levels; its bad-input case with one unstitched
       flop.
   * - T12
     - medium
     - The floorplan check held only the partition to its rules, so nothing
       proved the PLL keep-out on the top's final layout after the ECO's
       delay cells and the route preparation.
     - The check runs on both levels' final databases as an own check.
     - Own check ``check-floorplan``.
   * - T13
     - low
     - The clock insertion check skipped registers that ``clk_main`` does not
       reach without saying so.
     - Clock pins are counted by clock, and the check fails on any main-
       domain register that ``clk_main`` does not reach.
     - Clock insertion check.
   * - T14
     - low
     - The tone input registers lie beside the tone buffer, not at their
       west-edge pins as planned.
     - Kept. They have +2.85 ns of setup slack and their hold (+0.125 ns) is
       the tighter figure, which registers at the pins would reduce further,
       and they would need a new clock branch 520 um west of the nearest
       leaf.
     - Top run record, with the figures.
   * - T15
     - medium
     - The top's band trees were balanced on placement estimates. After
       routing, the report queue's groups arrived up to 0.09 ns before the
       tree's target and the clock of ``u_tbuf1``, through 12 delay cells,
       0.52 ns after it, so flat skew was 0.636 ns and the ``rpt_ready``
       path missed by 0.017 ns in the flat design (run R19).
     - The ECO plan measures every group, tone buffer SRAM and forwarded
       clock branch on the extraction, puts delay cells ahead of an early
       root and makes a late chain's delay cells smaller, before it plans
       hold.
     - Clock insertion and flat timing checks on the release run.


4 Review of the hand-off
========================

A review of release 1.0, made as a chip team reads a block before it accepts
the hand-off, found the cases below. Each was mended at its cause for release
1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - high
     - The hand-off Liberty views left out OCV and were up to 0.16 ns kinder
       than the design, more than the thinnest margins (+0.068 ns partition
       hold, +0.078 ns flat setup). The view check accepted 2% of the period
       either way, and the top's ``tone_*`` and ``rpt_*`` ports, timed to the
       forwarded clocks, printed only a note.
     - Setup and hold arcs are taken from flat timing with the sign-off
       derates, one corner a session, and the forwarded ports' timing is
       stated per corner in the hand-off SDC and the integration notes. The
       check is one-sided: an arc or figure kinder than flat timing by over
       10 ps, or a timed port with neither, fails.
     - View check in ``make handoff``, with the release 1.0 view without OCV
       and a view without the forwarded figures as bad inputs.
   * - U2
     - high
     - Flat timing judged only tone hold at the fast corner and report setup
       at the slow one from the forwarded clock pins. Tone setup, report hold
       and both ``rpt_ready`` checks were never timed from ``fe_clk`` or
       ``ctl_clk``, and their offset from the registers' mean was measured at
       the slow corner only, without derates.
     - All six relations are timed from the pins at the slow and fast
       corners with the sign-off derates and uncertainty, and the offset is
       measured at every corner and stated per corner in the interface.
     - Flat timing check, with a bad input that fails each relation once.
   * - U3
     - high
     - Every reset in the bench started after the tone input had gone quiet,
       and no case sent ``tone_first`` on the first edge after a main-domain
       reset or accessed the register port on the first edge it accepts.
     - The chip reset, the soft reset and the lock loss are each asserted
       alone while tones stream, while the lanes accumulate, with a report
       held and with ``rpt_ready`` toggling, and each ends with a window on
       the first edge after release and a register access on the first edge
       accepted. Stray ``tone_first`` pulses on the earlier edges show that
       the stimulus hit that edge.
     - Bench runs ``chip_reset``, ``soft_reset`` and ``lock_loss`` on RTL and
       on the final netlists.
   * - U4
     - medium
     - Nothing checked the three latencies that the requirements name as
       risks.
     - Checkers bound from the bench hold the broadcast to every partition's
       pins on edge 3 with one word, the first grid write to edge 8 and the
       write after each read to that read's word plus the sample, saturated.
       Each fails on a copy of the RTL with one stage added
       (``tests/cases/checker_case.sh``). The sign-off bench may not reach
       inside the design, so the checkers are built only by ``tb/run.sh``.
     - Every case of ``tb/run.sh`` on RTL, and the checker cases, both in CI.
   * - U5
     - medium
     - The top's sinks were balanced with delay cells, whose slow edges
       follow the corners unlike the partitions' buffered trees. The clock of
       ``u_tbuf1`` ran through 12 of them, and fast-corner skew was never
       measured.
     - Balance chains of ``sg13g2_buf_2`` stages replace the delay cells. The
       ECO decides its clock edits at the slow corner, with the fast corner,
       scaled to the slow target, as a guard. The clock insertion check
       reports insertion and skew at the slow, typical and fast corners and
       fails on any delay cell in a clock tree.
     - Clock insertion check, with a bad input holding one delay cell.
   * - U6
     - low
     - The proof of the bound on the two ``u_pll/LOCK`` wires was cited from
       the previous outline, and the constraint check excused both
       synchronizers' first stages without the timer's message.
     - A virtual clock with an input delay on the pin cleared the excuse but
       sign-off's constraint check refuses an input delay on an inner pin,
       so the bound stays a ``set_max_delay`` and the excuse quotes both
       messages. The flat timing check reports both wires' paths at the slow
       and fast corners and fails on a missed bound.
     - Flat timing check, with a bad input that misses the bound.
   * - U7
     - medium
     - Mutants of the lane clock gate's test enable, of ``busy`` and of the
       coherent write enable survived, and the records disagreed on the
       partition's control count (16 or 17 of 20).
     - Bound checkers count lane clock edges while the lane is idle and
       expect none, and check that the coherent grid is written only in
       update slots. Being bound inside the design, they run only in
       ``tb/run.sh``, so sign-off's mutant count does not include them. The
       release run's survivors are listed one by one in its record.
     - ``tb/run.sh`` in CI; sign-off ``mutants`` at both levels.
   * - U8
     - medium
     - Timing-driven global placement was off at the top, which cost setup
       margin.
     - The placer's trial buffering on the scan nets had broken the top's own
       chain stitcher, and the resizer state that it left made repair_design
       crash after the stitch. The top now places timing-driven and keeps
       none of the trial buffers.
     - Top placement report, before and after.
   * - U9
     - medium
     - The floorplan check accepted any strap of a net with a PLL pin inside
       the keep-out, and with the stricter rule the top's grid failed: a
       TopMetal2 pair and eight TopMetal1 straps lay in the keep-out's north
       strip.
     - Only the wires of one route from the keep-out edge to a PLL pin may
       lie in the keep-out. The grid is blocked on TopMetal1 and TopMetal2
       over the keep-out, its first TopMetal2 pair lies just north of it, and
       the PLL's Metal2 supply feeds run straight through it to that pair.
     - Floorplan check on the final top, with three bad inputs.
   * - U10
     - low
     - The top's scan-chain limit of 1,300 was the synthesized estimate, not a
       derived figure, and the longest chain held 1,266 flops against the
       plan's 1,000.
     - The chains are balanced within one flop of the shortest that nine
       ports allow (1,265). The limit's first derivation, from a shift-time
       budget of 52 us a load at 40 ns, restated the limit and is replaced
       by case V2's.
     - Scan flush and floorplan check.
   * - U11
     - low
     - After timing-driven placement one broadcast net into the cross kept a
       Metal2 antenna ratio of 336 against 200 through five diode rounds,
       because its diode joined it only through Metal3.
     - The route stage puts a large buffer ahead of a gate that the diode
       rounds leave over the limit, whose gate area takes the long wire.
     - Antenna check in the route stage.

5 Status of the covering runs
=============================

The status of each case is given below. A bench run counts as passing when
the sign-off command's bench check passed it at both levels.

====== =========================================================================
Case   Status
====== =========================================================================
R1     bench runs ``framing``, ``overflow``, ``soft_reset`` and ``lock_loss`` pass
R2     bench run ``scale128`` passes (hypothesis 56, no saturation)
R3     bench run ``fullscale`` passes, including the windows at DSHIFT 0
R4     bench run ``antenna0`` passes, and the four-state reset run shows no unknown
       control output (run R37)
R5     bench runs with ``rpt_ready`` held high and random pass; the ``rpt_ready``
       setup path from the ``ctl_clk`` pin has +0.476 ns of slack in flat timing
       at the slow corner in ``func`` (run R37)
R6     bench runs ``soft_reset``, ``lock_loss`` and ``commit`` pass
R7     the scan flush passed through all nine chains of the routed top with the
       four partitions (10,370 flops, run R37)
R8     on the routed flat design insertion is 3.156 ns (late derate 1.05) and the
       derated skew 0.578 ns at the slow corner (nominal spread 0.318 ns), over
       10,267 flop and 34 SRAM clock pins (run R37)
R9     synthesis gave 22,606 cells per partition, ``LANES`` stays 2, and the routed
       partition fills 52.8% (run R37)
R10    the top routes globally without overflow (runs R10 and R37), with the
       congestion map in run R10's record
R11    ``LANES`` is 2 and the workload run measures 4,876 cycles (run R37)
S1     on the routed flat design ``fe_clk`` lies 0.070 ns and ``ctl_clk`` 0.028 ns
       after the registers' mean arrival at the slow corner, and the port budgets
       pass at sign-off (run R37)
S2     bench run ``silent`` passes
S3     bench runs ``soft_reset`` and ``lock_loss`` pass, with a report in flight
S4     bench run ``commit`` passes
S5     bench runs ``soft_reset`` and ``lock_loss`` pass
T1     the routed partition fills 52.8% at the 251-row outline that the die-area
       goal allows, and sign-off passes both goals, 1,359,227 and 7,856,206 um2
       (run R37)
T2     the SDC and the interface carry the 0.20 ns tolerance, both forwarded
       clocks lie within 0.070 ns of the mean at every corner, and the check's
       bad inputs fail (run R37)
T3     the partition's hold is +0.068 ns alone and +0.068 ns inside the flat
       design (run R37)
T4     the top's static drop on VSS is 4.79 mV (0.40%) and on VDD 4.24 mV
       (0.35%), both at the PLL's pins, with the feeds crossing the keep-out
       (run R37)
T5     both ``u_pll/LOCK`` wires meet their bound with 7.618 and 7.632 ns of slack
       at the slow corner (run R37)
T6     the partition's flow and sign-off agree within 7 ps of setup and 0 ps of
       hold (runs R18 and R37); at the top the flow's final reads +0.165 ns of
       setup and sign-off +0.142 ns (run R37)
T7     the partition holds 14 clusters (210 cells) and the top's own clusters
       are listed in the integration notes, Section 7.1, and both levels pass
       LVS and DRC (run R37)
T8     bench run ``overflow`` passes at both levels on RTL and the final netlists
       (run R37)
T9     runs R14, R18, R21, R22, R25, R27, R29, R32, R35 and R37 are recorded;
       all but R14 compared the lock, and R24 and R35 were stopped before
       their end
T10    CI passes with the placed partition's views in their own folder; the
       hand-off of run R37 compared every file with the judged record
T11    the scan flush passes on R37's netlists (10,370 flops), and its bad inputs
       fail
T12    the floorplan check passes on both final databases of run R37, and its
       keep-out bad inputs fail
T13    clock insertion on run R37 counts 10,267 main and 258 ref flop clock pins,
       none unclocked
T14    kept, with the figures in the design review; tone hold +0.316 ns from the
       ``fe_clk`` pin at the fast corner (run R37)
T15    derated skew 0.578 ns and flat setup +0.169 ns after the ECO's rebalance
       (runs R34 and R37)
U1     the views of run R37 passed the one-sided check, and its three bad inputs
       failed (run R37)
U2     all six relations pass at the slow and fast corners, the worst being
       report hold at the fast corner, +0.221 ns (run R37)
U3     bench runs ``chip_reset``, ``soft_reset`` and ``lock_loss`` pass on RTL and
       the final netlists at both levels (run R37)
U4     the three latency checkers pass in ``tb/run.sh`` and each fails on its
       delay case (CI)
U5     no delay cell on ``clk_main`` or ``clk_ref``; derated skew 0.578 ns slow
       and 0.247 ns fast (run R37)
U6     the LOCK paths of run R27 are in its record, and their slack in run R37
       is given in case T5
U7     sign-off caught 29 of 30 at each level, and 17 of 20 (partition) and 16
       of 20 (top) in control; the bound checkers fail on the two survivor
       patches (CI); survivors listed in the integration notes, Section 10.2
U8     the top places timing-driven, which took setup after placement repair
       from -0.220 to -0.060 ns against an untimed placement (run R23); in run
       R37 it reads -0.451 ns there and is met after the tree
U9     the keep-out item passes on the final top and its bad inputs fail (run R37)
U10    the longest top chain holds 1,266 flops, within the 1,300 that the
       shift-time budget allows (run R37)
U11    the routed top has no antenna violation (run R37)
W1     bench cases ``lost_cut`` and ``lost_drop`` pass on the top's RTL and final
       netlist (run R37)
W2     bench case ``lock_dips`` passes on the top's RTL and final netlist, every
       one of 48 dips setting ``RESET_SEEN`` (run R37)
====== =========================================================================

6 Corrections for release 1.2
=============================

A review of release 1.1 found the cases below in the documents and the run
records. Each is mended for release 1.2, and for a document the corrected
section is its cover.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - low
     - The specification placed the tone input registers beside their
       west-edge pins. In the layout of run R27 the tone input's control
       logic lies west of the channel mouth, with the ``tone_valid`` and
       ``tone_first`` registers about 1.2 to 1.3 mm from their pins, and the
       data registers 0.49 to 1.0 mm from theirs.
     - The specification describes the layout as built, with the tone
       relations' margins at the ``fe_clk`` pin (setup +2.260 ns at the slow
       corner, hold +0.274 ns at the fast corner, run R27). Moving the
       registers to their pins needs a clock branch of its own near the west
       edge, which the floorplan does not have, so release 1.3 keeps them
       where they are (+2.228 ns and +0.316 ns, run R37).
     - The Ingalls-NPD preamble detector specification, Section 9.2. The
       forwarded-clock relations of the flat timing check.
   * - V2
     - low
     - The top's scan-chain limit of 1,300 flops was justified by a
       shift-time budget of 52 us, which is only 1,300 cycles of 40 ns, so
       the limit was derived from itself (case U10's fix).
     - The floor is derived from the nine port pairs. Chain 8 takes the 251
       ref-domain flops, and the other 10,115 share eight chains, so the
       longest holds at least 1,265. The limit of 1,300 is stated as the
       design's own choice above that floor, with the shift time of a
       pattern (1,266 x 40 ns = 50.6 us, 52.0 us at the limit). No limit or
       flow setting changes.
     - The Ingalls-NPD preamble detector specification, Section 13, and the
       integration notes, Section 6. The scan flush and the floorplan check.
   * - V3
     - medium
     - The specification let the tester drive ``ref_clk`` at up to
       30.72 MHz in shift, while the specification's limits and the shift
       constraints time ``clk_ref`` at 40 ns, so a tester that followed it
       would shift chain 8 faster than sign-off judged.
     - The specification and the integration notes state 25 MHz (40 ns) for
       ``ref_clk`` in shift, and the note of the disagreement is removed. The
       constraints and the limits are unchanged.
     - The Ingalls-NPD preamble detector specification, Section 6.3, and the
       integration notes, Sections 3 and 6. Sign-off timing in ``shift``.
   * - V4
     - low
     - The records disagreed. The record of run R27 said it repeated R27
       where it repeated R25. Run R26, named in R25's record, was missing
       from the table of runs. The record of run R23 gave release 1.0's
       ``rpt_ready`` setup slack as +0.078 ns, which is R22's flat worst
       setup over the whole design, while R25's record gave +0.424 ns,
       which is the relation's slack from the ``ctl_clk`` pin in R22.
     - R27's record names R25. The table of runs holds R26 (the partition's
       route stage, stopped when R25's second bad input needed a further
       commit), with its cell area marked as not recorded. R23's record
       gives +0.424 ns for the relation and names +0.078 ns as the flat
       worst setup, and R25's record names the run and corner of its
       figure.
     - The records of runs R23, R25 and R27, and the table of runs.
   * - V5
     - medium
     - The top was judged on partition views written without OCV, which the
       view check of release 1.1 found up to 0.16 ns kinder than flat timing
       on ``rst_n`` setup.
     - The top is judged on derated views, whose check arcs come from flat
       timing of the routed partition with the sign-off derates (``make
       LEVEL=npd_corr derated-views``). The nominal views that build the top
       are unchanged. No top slack moved (func setup +0.344 ns, hold
       +0.097 ns), since the top's worst paths do not reach a partition pin.
     - Sign-off timing of ``npd_top`` and ``npd_top_eco1`` (runs R28 and
       R32).
   * - V6
     - medium
     - Skew was judged as the nominal spread of arrivals, while the target
       is set at the slow corner with OCV. With the sign-off derates and the
       common-path pessimism removed, the main clock's skew on the release
       1.1 tree is 0.647 ns against 0.6 ns (latest ``u_tbuf1`` SRAM clock,
       earliest a partition 1 lane flop). Sign-off's own 0.564 ns is
       ``clk_ref`` over its own sinks.
     - The clock insertion check judges the derated figure and prints the
       nominal spread beside it, and the specification, Section 12.2,
       defines skew so. Release 1.3's ECO stage takes balance stages out of
       every clock group more than 0.10 ns late, and the derated skew reads
       0.578 ns (runs R34 and R37).
     - The clock insertion check and its bad input with a late branch.
   * - V7
     - low
     - The input of ``fanout8826`` read a cumulative antenna ratio of 199.7
       against 200 up to Metal4, its diode reached only through Metal5. The
       stricter-deck runs that had shown it used an uncommitted, edited copy
       of the kit's deck.
     - The ECO routes the net again, which reads 121.5 up to Metal4 in the
       flow's antenna report. The jumper repair found no violation on
       the net's global route, even with a 10% margin. The stricter-deck
       runs are no longer made.
     - The ECO stage's antenna reports before and after (release run R32).
   * - V8
     - low
     - The lane checker watched bank 0 only.
     - The checker watches every coherent bank of a lane. The frozen build
       has one bank a lane, so bank 1 is shown with a two-bank build.
     - CI case ``delay_lane_bank1``.
   * - V9
     - medium
     - The hand-off views give the ``tone_*`` and ``rpt_*`` ports no arcs,
       and their output arcs are right only if the chip derates the block's
       cells by exactly 5%.
     - ``make handoff`` writes a chip-level SDC for each corner with
       clocks on ``fe_clk`` and ``ctl_clk`` and the window of each tone and
       report port, from the figures of the delivered functional SDC. The
       integration notes state that the views expect the chip to derate the
       block's cells by exactly 5% and its checks not at all.
     - ``make check-chip-constraints``: a wrapper with registers on both
       clocks times every port from the delivered views, none kinder than
       flat timing by over 2 ps (1,020 relations on R27's hand-off), and
       three bad inputs fail.
   * - V10
     - medium
     - The ECO stage counted 38 nets in its plan, and the detailed router
       moved ten more, a clock leaf net among them, while it cleared its
       violations. The stage checks only the cells, so it passed, and the
       goal of rerouted nets failed at 48 in release run R29.
     - The plan's nets are routed in a scratch session from a DEF copy of
       the edited database, in which every other routed net is special,
       with its wire and patches copied as special wires. The three nets
       whose Metal2 wires cover a spare pin that the change uses are
       released to the plan (41 nets). The routes are handed back and
       compared word for word, and no other net's wire is written.
     - Stage run R31 (41 nets routed again by sign-off's count, routing and
       antenna checks passed); sign-off ``goals`` (``nets_rerouted`` at
       most 41) on ``npd_top-eco1`` in release run R32.

6.1 Review of the register-file ECO
-----------------------------------

Release 1.2 changes the top's register file by a metal-only ECO. It adds the
PLL disable interlock on ``PLL_CONTROL.ENABLE`` and ``REVISION`` at 0x09, as
given in the Ingalls-NPD interface, Section 5. The change was reviewed before
its patch was finalized, by a reviewer who had no part in it. The reviewer
worked the cases cycle by cycle through the register port, the reset control
and the synchronizers, by hand and in a separate simulation of those units
with the PLL model, and found the cases below. The interlock stays as the
release defines it, on ``MAIN_RESET`` alone and with ``TRIM`` written as
before, so E1 and E2 are documented outcomes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - E1
     - medium
     - A write of a new ``TRIM`` drops LOCK and resets the main domain. A
       disable written within three ``clk_ref`` edges after that reset
       releases still sees ``STATUS.MAIN_RESET`` at 1, because the status
       lags the release through its synchronizer. The disable is taken, and
       ``clk_main`` stops with the main domain out of reset, before a window
       can open. ``STATUS`` reads 0x0004.
     - None in the RTL. The block recovers, because the low LOCK of the
       restart resets the main domain. The host's procedure cannot meet the
       case, since ``SOFT_RESET`` held at 1 keeps the reset from releasing.
       Requiring ``SOFT_RESET`` for a disable as well would close the
       window, but it departs from the interlock as defined and would refuse
       a disable during a loss of lock. The Ingalls-NPD interface, Sections
       5 and 7, gives the lag and the outcome.
     - Bench case ``pll_disable_lock_loss``, which steps a disable across
       the end of a loss of lock, accepts either outcome and checks the
       recovery.
   * - E2
     - medium
     - While the main domain runs, a stray ``PLL_CONTROL`` write with
       ``ENABLE`` at 0 and a new ``TRIM`` (0x0000 is the likeliest) is
       refused as a disable, but ``TRIM`` is written. LOCK drops, the main
       domain is reset, the open window is abandoned, the queued reports are
       discarded and the counters clear.
     - None in the RTL. ``TRIM`` is written as in release 1.1 by the
       release's definition. The Ingalls-NPD interface, Section 7, gives the
       outcome, one reset with ``ENABLE`` left at 1.
     - Bench case ``pll_interlock``. Disables with the same ``TRIM`` during
       a window leave its reports and ``RESET_SEEN`` unchanged. A disable
       with a new ``TRIM`` leaves ``ENABLE`` at 1, reads back the new
       ``TRIM`` and gives exactly one reset with ``fe_clk`` running.
   * - E3
     - low
     - The interface still said that clearing ``ENABLE`` while the main
       domain runs was not allowed, and gave the outcome of release 1.1. It
       did not list 0x09 and gave no bound on the lag of ``MAIN_RESET``, so
       the interlock could not be verified from it.
     - The Ingalls-NPD interface, Sections 4, 5 and 7, and the Ingalls-NPD
       preamble detector specification, Sections 6.2, 7.2 and 8, state the
       interlock, ``REVISION``, the bounds of ``MAIN_RESET`` and the
       outcomes where a disable meets a reset, with the differences from
       release 1.1.
     - Bench cases ``revision``, ``pll_disable``, ``pll_disable_lock_loss``
       and ``pll_interlock``, and ``chip_reset``, which reads ``REVISION``
       and ``PLL_CONTROL`` (0x0081) after every chip reset.

The reviewer's other cases held: the timing of ``MAIN_RESET`` after
``SOFT_RESET`` = 1, a reset that asserts during the write, a disable during a
loss of lock followed by an enable, a chip reset during or after the write,
the single edge on which a write takes effect, ``REVISION``, the reset value
of ``ENABLE``, shift mode, in which the bypass ignores EN, and the one new
path in the ref domain.

The bench cases ``pll_interlock``, ``pll_disable``,
``pll_disable_lock_loss``, ``revision`` and ``chip_reset`` pass on the RTL
with the ECO's patch applied (Verilator). In ``pll_disable_lock_loss`` the
disables written 0 to 9 ``clk_ref`` cycles after the ``TRIM`` write are taken
with the main domain in reset, those at 10 and 11 are taken with it out of
reset (``STATUS`` 0x0004), and those at 12 to 15 are ignored. These runs are
on RTL only.

7 Repairs for release 1.3
=========================

Release 1.3 repairs two RTL faults of releases 1.1 and 1.2 and closes five
gaps in the window and bank rules of the documents. The repaired sequencer,
tone input, reset control and status copy were then reviewed by a reviewer
who had no part in the repair, who worked the cases below through the RTL,
partly by hand and partly in simulations of the top.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - W1
     - high
     - With R = 2, a marked repetition A opens window 0. The next marked
       repetition B is cut after 250 tones by a ``tone_first`` without
       ``tone_window`` (C, t = 1). When A's processing ends, window 0 takes
       C as its second repetition and reports from the sum of two occasions.
       A marked repetition dropped with both banks full does the same. The
       sequencer saw a lost repetition only as a gap in ``t``, and a lost
       ``t = 0`` followed by ``t = 1`` leaves none.
     - Each stored bank carries a mark that a repetition was dropped or
       discarded since the previous stored bank, and a marked bank closes
       the open window without reports. The bank is freed unless it opens
       a window. The reference model follows the same rule.
     - Bench cases ``lost_cut`` and ``lost_drop``, which fail on the design
       before the repair (``LOST_WINDOWS`` 0 and ``WINDOWS_DONE`` 1, and
       reports of seq 1).
   * - W2
     - medium
     - A LOCK dip of one to three ``clk_main`` cycles reset the main domain
       for as little as two cycles (16.3 ns), which no ``clk_ref`` edge
       (32.552 ns) need sample. ``RESET_SEEN`` then stayed 0 while the
       counters and the window number restarted, so the host could not tell
       the reset from a quiet period.
     - Every main-domain reset is held until reset stage 2 has been high
       for 12 ``clk_main`` cycles, so ``MAIN_RESET`` reads 1 for at least
       two ``clk_ref`` cycles and sets ``RESET_SEEN``. The chip reset's
       release is not delayed.
     - Bench case ``lock_dips``: 48 dips of one, two and three cycles at 16
       phases each, every one of which must set ``RESET_SEEN``. On the
       design before the repair, 21 of 48 left it clear.
   * - W3
     - low
     - A reset of two cycles restarted the status copy's request while the
       ref domain could still be loading the previous snapshot, so the
       snapshot could change during the load.
     - The copy's request is reset by the chip reset alone, so a copy in
       flight completes with its snapshot and no new snapshot loads until
       the ref domain has taken it.
     - No test tells the repaired copy from the old one, because the
       12-cycle hold of W2 already keeps the old copy clear of the load
       (a simulation of 48 reset offsets showed no change of the snapshot
       during a load with either).
   * - W4
     - low
     - A disable written while ``MAIN_RESET`` reads 1 can take effect in the
       last two ``clk_main`` cycles of a held reset after a short LOCK dip.
       ``clk_main`` stops with the reset still asserted, and on the restart
       the main domain leaves reset for up to four cycles before the low
       LOCK of the restart resets it again. Before the repair a short dip
       was never seen by ``MAIN_RESET``, so the case could not arise after
       one.
     - None in the RTL. This is case E1 of Section 6.1 at the other end of
       the reset, and the host avoids both by setting ``SOFT_RESET`` before
       it stops the PLL. Refusing a disable outside a soft reset would close
       both, but it changes the interlock as release 1.2 defines it. The
       Ingalls-NPD interface, Section 7, gives the outcome.
     - Not tested. The bench case ``pll_disable_lock_loss`` steps a disable
       across the end of a long loss of lock only.
   * - W5
     - low
     - The interface promised a reset for every LOCK dip of one
       ``clk_main`` period. A dip of exactly one period holds one clock
       edge, and with the synchronizer's setup and hold time and unequal
       rise and fall delays on the LOCK wire it can pass unsampled.
     - The interface promises a reset for a dip of two periods (16.3 ns)
       and leaves a shorter one free. Every reset that happens sets
       ``RESET_SEEN``.
     - The Ingalls-NPD interface, Section 6.2. Zero-delay simulation cannot
       show the case.
   * - W6
     - low
     - The documents left five rules to guesswork. The earliest time a
       processed bank is freed, how soon a bank of no window is freed,
       whether a ``tone_first`` that ends a dropped repetition counts a
       framing error, whether a marked repetition counts as a window's
       lost input, and over which windows ``repetition_cycles`` is taken.
     - The Ingalls-NPD preamble detector specification, Sections 4.1, 4.2
       and 4.6, and the Ingalls-NPD interface, Section 2, state them.
     - Bench cases ``overflow``, ``framing``, ``lost_cut``, ``lost_drop``
       and ``workload``.

The reviewer's other cases held in simulation of the top: a dropped and a
discarded marked repetition, a loss followed by a marked repetition, which
opens the next window, a loss before a window's final bank, a loss after the
final bank is stored, two losses in a row, stray tones after the 384th with
both banks full, which mark nothing, a loss followed by a soft reset, a soft
reset of one ``clk_ref`` cycle, resets at 48 offsets of the status copy and
40 of the configuration copy, a chip reset at 14 points of the hold, and a
``tone_first`` on the first edge after a release. Shift mode and the
crossings were worked by hand. The hold counter lies in ``u_reset_ctl`` and
stays out of the chains, and the change adds no clock-domain crossing.
