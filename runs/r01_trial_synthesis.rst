.. ============================================================================
.. r01_trial_synthesis.rst : first synthesis of both levels
.. ============================================================================

=====================================
R01 First synthesis and the lane count
=====================================

Both levels were synthesized at full size from their first RTL, with every
unit and all 18 SRAMs, at the slow corner. Cell counts are taken after ABC's
buffers are removed.

The counts against the estimates are given below.

=========== ============== ========== ========== =======================
Level       Cells          Flops      Estimate   Ceiling in the limits
=========== ============== ========== ========== =======================
npd_corr    22,614         1,937      17,000     34,000
npd_top     10,822 (own)   2,635      10,000     20,000
=========== ============== ========== ========== =======================

``LANES = 2`` gives 22,614 cells per partition and ``LANES = 1`` gives 11,622.
By difference the second lies nearer 17,000 (5,378 cells against 5,614), and by
ratio the first (1.33 times the estimate, against 1.46 times below it). The
ratio was taken, since a cell estimate errs in proportion, so ``LANES`` stays
at 2 and the throughput limit of 5,000 cycles stands as written.

Three mapping scripts were tried on one RTL snapshot of the partition. The
ripple carry of the fold's 32-bit saturating add bound the default script, so
the delay script with Kogge-Stone carries was kept.

================================== ======== ============================
Mapping                            Cells    Worst register slack (ns)
================================== ======== ============================
delay script, default carries      20,514   -1.06
``&nf`` script                     23,302   -0.19
delay script, Kogge-Stone carries  22,865   +0.61
================================== ======== ============================

These slacks are unplaced, with ideal clocks and no wires. The partition is 33%
over its estimate, mostly from the Kogge-Stone adders and 1,028 tie cells on
the SRAMs' constant pins.
