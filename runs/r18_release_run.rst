.. ============================================================================
.. r18_release_run.rst : clean make signoff of commit f1a25df
.. ============================================================================

==========================================
R18 Release run, commit f1a25df
==========================================

``make signoff NUM_THREADS=12`` was run on a clean clone of commit f1a25df,
with the lock beside it and an empty build folder, followed by
``make handoff RUN=R18``. Two earlier attempts of the same run were stopped:
the first on the partition's recovery miss (runs R16 and R17), the second
when the top's placement stopped on the constraint check of the two LOCK
synchronizers, which the flow's SDC had lost with its input delay on the
pin. Their fixes are in this commit.

Partition
=========

The partition was rebuilt on the 251-row outline and passed sign-off with
the lock compared and its figures recorded:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS npd_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are given below, in ns at the corner named.

=================================== ===========================
Figure                              Value
=================================== ===========================
die                                 1,421.28 x 956.34 um (1,359,227 um2, goal 1,360,000)
utilization, specification's        52.8% (floorplan check)
cells after synthesis               22,606
setup, func, slow                   +0.118
setup, func, typ / fast             +1.259 / +1.894
hold, func, slow / typ / fast       +0.258 / +0.142 / +0.068
setup, shift, slow / typ / fast     +13.273 / +13.917 / +14.233
hold, shift, slow / typ / fast      +0.258 / +0.142 / +0.068
clock latency / skew                1.870 / 0.295
port skew                           0.144
clock slew, typ                     118.4 ps
static IR drop                      0.075% (0.90 mV, share 2.0%)
power at the workload, typ          20.9 mW, of which SRAMs 4.3 mW (estimate)
DRC, router violations              0, 0
=================================== ===========================

The flow's final extraction read +0.111 ns of setup and +0.068 ns of hold,
within 7 ps and 0 ps of sign-off. The partition's hold at sign-off,
+0.068 ns, is 44 ps better than R07's +0.024 ns, from the ECO stage (5 delay
cells) and the fast corner's lighter wire estimates.

Top
===

The top was placed with 11 spare clusters (165 cells, 1.04% of its cell
area) and its clock tree built, and its route stage then stopped:

::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    Chained repair buffers: 78
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     6# rsz::Resizer::removeBuffers(...) in /usr/local/bin/openroad.bin

Setup repair on the global routes had taken the slow corner from -0.725 to
-0.333 ns and inserted 82 buffers, 78 of them in chains of one buffer after
another. The first chain seen, in an earlier build of the same database,
held some 50 ``sg13g2_buf_1`` between ``u_seq.cycle[0]`` and
``u_seq.lane_issue[0]`` and missed by 1.046 ns. Removing such chains with
``remove_buffers`` while the global router holds the routes crashed the
router. The worst remaining paths run from ``rpt_ready`` to the report
queue's count registers, whose window lost the forwarded-clock tolerance
(0.20 ns) and whose registers are clocked 0.28 ns ahead of the mean.

With no routed top, sign-off of the top failed every layout check and
passed the rest:

::

    PASS  bench        16 of 16 items passed, 56 s
    PASS  coverage     252 of 252 items passed, 65 s
    PASS  mutants      2 of 2 items passed, 300 s
    SIGNOFF FAIL npd_top (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure,
        crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
        parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, goals

The own checks stopped at the scan flush, which needs the top's netlist, and
the hand-off refused to start without the top's record of a passing
sign-off. Each open item stands in ``signoff/pending``.

Not checked in this run: every layout check of the top, the flat timing,
clock insertion, analog pair, scan flush and floorplan check on final
databases, the hand-off views and their check.
