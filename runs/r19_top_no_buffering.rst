.. ============================================================================
.. r19_top_no_buffering.rst : top routed with setup repair by sizing only
.. ============================================================================

==========================================
R19 Top routed without repair buffers
==========================================

The top of run R18 was taken again from its clock tree database, in a copy
of that build, with the setup repair on the global routes run with
``-skip_buffering`` (12 threads). That is what ``SETUP_REPAIR_BUFFERING = 0``
selects from commit df4e5ea, and the rest of the flow is commit f1a25df's.
The partition is R18's, signed off. A second copy that removed the chained
buffers inside an incremental global route crashed as R18 did.

The repair on the global routes inserted no buffer, resized 88 cells and
swapped 20 pins, and left no chain:

::

    final |  0 |  88 |  0 |  0 | 20 | +0.0% | -0.367 | -0.4 | -1.3 | 76 | u_rpt_queue.count\[1\]_reg/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Detailed routing then finished with no violation and no antenna. The ECO
plan put 10 delay cells on hold endpoints under 0.10 ns at the fast corner,
the worst the tone input's ``valid`` register at -0.079 ns. The stages'
figures are given below, in ns, setup at the slow corner and hold at the
fast one.

============================ ========= ========= ==========
Stage                        WNS       TNS       Hold
============================ ========= ========= ==========
placement                    -0.220    -0.942    --
clock tree, after repair     -0.306    -0.919    +0.053
global route, after repair   -0.367    -1.273    +0.100
routes extracted, ECO plan   -0.042    -0.042    -0.079
final, extracted             -0.042    -0.042    +0.071
============================ ========= ========= ==========

One endpoint still misses in the flow's extracted timing, which sign-off's
settings now match:

::

    Startpoint: rpt_ready (input port clocked by clk_main)
    Endpoint: u_rpt_queue.count[1]_reg
                                        -0.042   slack (VIOLATED)

``rpt_ready`` enters 4.6 ns after the registers' mean arrival (the 4.4 ns
budget and the 0.20 ns forwarded-clock tolerance) and drives the report
queue's pop directly. The queue's registers lie in the north band and are
clocked about 0.28 ns ahead of the mean (2.791 ns at the slow corner over
the top's 2,399 register clock pins). On the previous outline the same path
had 0.795 ns of slack at sign-off (run R13) with a 4.4 ns window.

The flow's clock report of the routed top reads:

::

    u_pll      2399    2.662    2.988    2.791    0.326    3.137
    macro clock pins from -1.490 to +0.507 ns against the registers' mean 2.791 ns

The picture of this routed top is ``npd_top_final_r19.png``.

Sign-off of this top (``signoff run signoff/npd_top.toml -j 14 --record``,
in the copy, with no lock beside it) read the flat layout with the
partition by its views and passed every check:

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           4 of 4 items passed
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed, 2219 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS npd_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Its main figures are given below, in ns at the corner named.

=================================== ===========================
Figure                              Value
=================================== ===========================
die                                 3,195.84 x 2,458.26 um (7,856,206 um2, goal 7,860,000)
setup, func, slow / typ / fast      +0.024 / +1.236 / +1.918
hold, func, slow / typ / fast       +0.252 / +0.168 / +0.073
setup, shift, slow / typ / fast     +21.370 / +21.913 / +22.216
hold, shift, slow / typ / fast      +0.252 / +0.168 / +0.100
clock latency / skew (sign-off)     3.189 / 0.326
port skew                           0.186
clock slew, typ                     83.4 ps
power at the workload, typ          116.0 mW, of which macros 87.6 mW (estimate)
DRC, router violations              0, 0
=================================== ===========================

The lock was not compared, since the copy had no lock beside it, and the
run is a stage run from R18's databases, not a clean ``make signoff``.

The static drop is now 3.45 mV on VSS (0.29%) and 2.90 mV on VDD (0.24%),
both at the PLL's own pins, against 11.6 and 7.7 mV before the feeds were
widened (run R13). The map of the VSS drop is ``npd_top_ir_vss_r19.png``
(white no drop, black 12 mV, the top's share of 3%).

The project's own checks on this layout gave the lines below.

::

    XPROP PASS: 0 unknown samples on 31 control signals
    SCAN PASS: 4 chains, lengths 485/485/485/482, longest 485 of 1100 (npd_corr)
    SCAN PASS: 9 chains, lengths 1265/1263/1266/1263/1266/1263/1266/1263/251, longest 1266 of 1300 (npd_top)
    floorplan: every item passed on both final databases, 22 spare flops left out of the top's chains
    FLAT TIMING FAIL: func/slow setup -0.017 ns; (setup WNS -0.017 ns, TNS -0.017 ns at slow, worst hold 0.062 ns)
    PLL PINS PASS: setup 27.016 ns at slow, hold 0.160 ns, against 1.5 and 0.8 ns at REF_CLK
    FORWARDED CLOCKS PASS: tone hold 0.209 ns at fast from fe_clk, report setup 1.311 ns at slow to ctl_clk
    CLOCK INSERTION FAIL: skew 0.636 ns over 0.6 (insertion 3.462 ns (limit 5.1), skew 0.636 ns
        (limit 0.6), fe_clk -0.141, ctl_clk +0.002 ns from the mean 2.822 ns (tolerance 0.200), 10293 sinks)
    ANALOG PAIR PASS: drop 0.68 mV at 3.0 mA (limit 12.0)

Flat timing, with both levels' netlists and extractions, reads the same
``rpt_ready`` path 17 ps short, where sign-off of the top alone, with the
partition by its views, passes it. The skew of 0.636 ns runs from the report
queue's registers (earliest, 2.662 ns) to a tone buffer SRAM's clock pin
(latest, 3.297 ns). Both misses come from the north band's clock group
being early, which the next run is to correct by delaying that group to the
mean arrival. The partition's hold, side by side at the fast corner: +0.068 ns alone
(run R18) and +0.068 ns inside the flat design (``u_corr2``'s grid SRAM
``A_DIN[24]``, shift), where R13 had read 16 ps worse flat than alone. The
flat design's worst hold, +0.062 ns, is the top's output ``rpt_data[34]``.

The measured relation of the forwarded clocks is a lead (``fe_clk``
0.165 ns and ``ctl_clk`` 0.113 ns ahead of the mean in run R13). A window
that allows only a lead, of 0 to 0.20 ns, would keep ``rpt_ready`` at 4.4 ns
and return the 0.20 ns to this path, with the clock insertion check failing
on any trail. That changes the interface's promise and was not run.

Not checked in this run: the hand-off.
