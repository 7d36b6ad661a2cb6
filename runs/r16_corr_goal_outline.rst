.. ============================================================================
.. r16_corr_goal_outline.rst : partition at 251 rows, first release attempt
.. ============================================================================

==========================================
R16, R17 Partition at the goal's outline
==========================================

The first release attempt ran ``make signoff NUM_THREADS=8`` on a clean clone
of commit 524b3a5 with the lock beside it. Its partition was the first at the
outline capped by the die-area goal: 251 rows, a die of 1,421.28 x 956.34 um
(1,359,218 um2). The run was stopped during the partition's DRC, once its
timing check had failed, and its top was not built.

The routed partition meets the outline's targets:

::

    PASS  utilization 52.6% (26610 cells with 210 spare, 361193 um2 over 686187 um2
          of core less 4 macros and halos), routed window 47.0 to 57.0%

The stages' figures are given below, at the slow corner for setup and the
fast corner for hold, in ns.

============================ ========= ========= ==========
Stage                        WNS       TNS       Hold
============================ ========= ========= ==========
placement                    +0.008    0         --
clock tree, after repair     +0.044    0         +0.103
global route, after repair   +0.144    0         +0.108
routes extracted, ECO plan   +0.013    0         -0.015
final, extracted             +0.009    0         +0.018
============================ ========= ========= ==========

Sign-off (R17) passed every check it reached except one:

::

    FAIL  slack        38 of 39 items passed, 94 s
            fail recovery/func/slow_1p08V_125C: -0.008575 ns (at least 0), rst_n to
            g_lane[1].u_lane.g_bank[0].u_noncoherent.write_address[1]_reg/RESET_B;
            8 of 1937 endpoints miss, by 0.05344 ns in all

The failing path enters at ``rst_n`` 4.883 ns after the registers' mean
clock arrival, the top's 60% of the period, and reaches the grid's address
registers through four ``sg13g2_buf_1`` fanout buffers of eight loads each,
at 0.34 to 0.37 ns of slew. From global routing to extraction the path lost
0.135 ns. The repair on global routes had seen every wire at the kit's
nominal capacitance, while sign-off reads the extraction 1.12 times at the
slow corner, so the reset tree was left on its weakest buffers.

The fix was to scale the wire estimates at every stage by each corner's
factor, 1.12 at the slow corner and 0.88 at the fast one, as sign-off scales
its extraction (commit d2fe593). The top keeps its own correction for its
long nets, now 1.19 on top of the corner's factor. The hold after the ECO
(+0.018 ns against a target of 0.06 ns) also came from estimates that were
too heavy at the fast corner.

The partition's hold side by side, fast corner, func:

============================================== ============
Figure                                         Hold (ns)
============================================== ============
flow, final extraction                         +0.018
sign-off, partition alone                      passed, figure not kept
============================================== ============

Not checked in this run: the partition's DRC, LVS, power and drop (stopped),
the top, and the own checks.
