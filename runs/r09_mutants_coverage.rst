.. ============================================================================
.. r09_mutants_coverage.rst : mutant and coverage runs
.. ============================================================================

=========================
R09 Mutants and coverage
=========================

The first mutant runs caught 24 of 30 mutants at the partition and 25 of 30
at the top, against the bar of 26. Line coverage was 59.9% and 77.8%. The
survivors pointed at untested behaviour, and the bench gained tests for it:
a full-precision window at DSHIFT 0 with every start reported (derotation low
bits, product sums, sine table), clipping and saturating windows, weak noise
with tied peaks (lowest hypothesis wins), a window opened while the previous
one's results still arrive, ``reg_rdata`` held through the acknowledge,
counter reads under a burst of framing errors, counter saturation, and the
shift-mode clock path through the PLL bypass.

The results after these tests are given below.

=========== ============= ================ ======== ===========
Level       Mutants, all  Mutants, control Lines    Branches
=========== ============= ================ ======== ===========
npd_corr    29 of 30      17 of 20         100%     98.4%
npd_top     29 of 30      16 of 20         100%     99.2%
=========== ============= ================ ======== ===========

These are this run's figures. The release runs that followed caught 16 of
20 control mutants in the partition (R22), and each release record gives its
own figures and survivors.

A second draw (seed 2) caught 26 and 27 of 30. One exclusion stands in both
configurations: phases are multiples of 32, so only sine-table rows 0, 32, ...
256 are ever read. Three branches stay uncovered without an exclusion: the two
lane bank-select else branches, which are fixed at ``LANES = 2``, and the
sequencer's wait for the hop generator, which is ready about 1,620 cycles
after a window opens while the next bank needs 4,800.

The survivors left were judged by reading the RTL, since the proof step
could not decide them at this size. They remain survivors, as listed here.

* Coherent write enable stuck at 1: the extra writes land on fold steps or on
  address 480, outside the grid, and every word written during a fold is
  rewritten in group 0 before it is read.
* Lane clock gate test enable stuck at 1, and ``busy`` stuck at 1: the lane
  clock runs throughout, and every stage is still qualified by its valid flag.
* Lost resets of ``broadcast_valid``, ``product_valid``, ``product_last``,
  ``product_first``, ``res_valid`` and ``delay_count``: each flop takes a 0 or
  is reloaded before use within the reset.
* The peak picker's ``closing`` hold path stuck at 0: its valid runs for 480
  consecutive steps and ``closing`` clears on the last.
* Seed 2 only: a bit of ``delay_count + 1`` (words always arrive back to
  back), ``!acknowledge`` in the status copy (the same snapshot is reloaded),
  and ``LOST_WINDOWS`` saturation (65,536 lost windows would be needed).

The same work found that the model ignored a tone without ``tone_first``
after the 384th while both banks were full, where the interface says it is
dropped and counted. The model was corrected. No case exercises that tone yet.
