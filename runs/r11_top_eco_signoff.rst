.. ============================================================================
.. r11_top_eco_signoff.rst : top ECO on the routed database and sign-off
.. ============================================================================

==========================================
R12, R13 Top ECO and whole sign-off
==========================================

The misses of run R11 were mended by the ECO stage on the routed database.
It runs in two sessions. The first reads the extracted routes and writes a
plan of edits, and the second makes them on a fresh copy of the routed
database, because extraction drops the router's patches from the database in
memory. A first version that extracted and edited in one session left the
router reading wires it could not use:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(618.32, 213.89)
        end=(617.76, 216), layer Metal2 on net net1047
    [ERROR DRT-0206] checkConnectivity error.

The plan put a delay cell in front of every endpoint under 0.1 ns of hold at
the fast corner and gave the three far registers of one ``clk_ref`` leaf net a
buffer of their own.

======================== =========
Delay cell               Endpoints
======================== =========
sg13g2_dlygate4sd1_1     30
sg13g2_dlygate4sd2_1     11
sg13g2_dlygate4sd3_1     1 (``u_pll/TRIM[1]``)
======================== =========

The endpoints are the five PLL control pins, the tone input registers, a few
tone buffer data pins and some scan data pins. With the cells at their
drivers, one of them drove the tone buffer's ``A_DIN[22]`` through the whole
wire at 613 ps of slew, over the SRAM's 595 ps limit, so the cells are now
placed at their endpoints. The router then went from 191 violations to none,
with three antenna violations cleared by one round of diodes.

The figures before and after the ECO are given below.

=============================== ============ ============
Figure                          R10 / R11    R12 / R13
=============================== ============ ============
flow setup WNS, slow (ns)       +0.229       +0.226
flow hold WNS, fast (ns)        -0.072       +0.094
sign-off setup, slow (ns)       +0.240       +0.236
sign-off hold, fast (ns)        -0.102       +0.106
register clock slew, typ (ps)   158.8        127.2
=============================== ============ ============

The whole sign-off run of the top (R13, 40 minutes at 8 jobs, DRC most of
it) then passed every check:

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           4 of 4 items passed
    PASS  drc          3 of 3 items passed, 2399 s
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS npd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The run was made with ``--record``, which wrote the top's rows of
``runs/signoff.csv``. Its main figures are listed below. The static IR drop
on VSS (11.6 mV, 0.97% against the top's 1.0% share) lies beside the PLL and
leaves little margin.

========================== ===========================
Figure                     Value
========================== ===========================
setup, slow, func (ns)     +0.236
hold, fast, func (ns)      +0.113
hold, fast, shift (ns)     +0.106
port skew, clk_main (ns)   0.194 (limit 0.5)
clock slew, typ (ps)       127.2 (limit 150)
static IR drop VDD / VSS   0.64% / 0.97% (limit 1.0%)
analog pair drop           0.29 mV on each of avdd and avss
power, workload, typ (mW)  115.5, of which macros 86.5
========================== ===========================

The macros' 86.5 mW are the four partitions as their views give them
(20.66 mW each), the tone buffer SRAMs (0.26 mW) and the PLL's view
(3.6 mW). An earlier version of this record called them the SRAMs' share,
which is about 17.5 mW.

The project's own checks on the netlists and extraction of run R13 gave the
results below. The worst flat hold is inside a partition, on a grid SRAM's
``A_WEN`` at the fast corner, 16 ps worse than the partition alone (+0.024
ns), so that margin is thin.

::

    FLAT TIMING PASS: setup WNS 0.201 ns, TNS 0.000 ns at slow, worst hold
        0.008 ns (func and shift)
    PLL PINS PASS: setup 26.942 ns at slow, hold 0.109 ns, against 1.5 and
        0.8 ns at REF_CLK
    CLOCK INSERTION PASS: insertion 3.314 ns (limit 5.1), skew 0.513 ns
        (limit 0.6), fe_clk -0.165, ctl_clk -0.113 ns from the mean 2.842 ns,
        10159 sinks
    ANALOG PAIR PASS: drop 0.68 mV at 3.0 mA (limit 12.0), avdd 0.1128 ohm,
        avss 0.1128 ohm, worst current density 3% of the LEF limit
    SCAN PASS: 9 chains, lengths 1265/1263/1266/1263/1266/1263/1266/1263/251,
        longest 1266 of 1300 (npd_top)
    SCAN PASS: 4 chains, lengths 485/485/485/482, longest 485 of 1100 (npd_corr)

The scan flush found all 10,366 scan flops of the top and its four partitions
in the nine chains. The top's chains are longer than the plan's "about
1,000"; the specification's test section derives their length.

A stricter copy of the kit's antenna deck, in which a diode reached only
through a higher metal protects nothing, found no marker on the top's GDS with
the partitions merged. The sign-off command reads no antenna values for the
partition's inputs, so this run stands in for that part of the rule.

``make handoff`` then wrote the hand-off views of both levels and the PLL. Its
first attempt rebuilt the top's clock tree from the partition's make, which
had exported the partition's settings, and the tree was judged against the
partition's 2.4 ns insertion limit and failed. The Makefile now drops every
level setting that comes from the environment, and the databases of runs R12
and R13 were checked unchanged.

The mutant checks of the whole runs caught 29 of 30 mutants and 16 of 20 in
control logic at both levels. The survivors are of the kinds listed in run
R09, except one at the partition: bit 1 of ``doppler_count`` inverted in
``doppler_count + 3'd1``. The counter then steps 0, 3, 2, 1, 4 instead of 0
to 4, while the Doppler phase advances on its own, and the counter is only
compared with 4. The lane's behaviour is unchanged, so no test can catch it.

The routed top is shown below, as ``make LEVEL=npd_top final_image`` draws it
(reduced to 64 colours): the partitions hatched, TopMetal2 straps, and the
top's units by colour.

.. image:: npd_top_final.png
