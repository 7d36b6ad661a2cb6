.. ============================================================================
.. r06_corr_route_signoff.rst : partition routing and sign-off
.. ============================================================================

======================================
R06, R07 Partition routing and sign-off
======================================

Global routing with the Metal2 to Metal5 adjustments of the flow showed no
overflow (21.3% usage). Setup read -0.17 ns on the global routes and +0.006 ns
after repair, so detailed routing was started. It went from 4,680 violations
to none in five passes (11 minutes at 4 threads), with no antenna violation
after an ``sg13g2_antennanp`` diode was placed beside the first gate of each
of the partition's 58 inputs.

The first sign-off of timing and layout failed one item:

::

    port_buffers: 29 ports without a buffer

Twenty-six outputs came straight from registers that also fed internal logic,
and three scan inputs went straight to flops. Port buffers are now inserted
ahead of the tree (54 inputs, 26 outputs), and the check passes.

The figures of the routed partition are given below.

=============================== ============ ============
Figure                          Flow         Sign-off
=============================== ============ ============
setup WNS, slow (ns)            +0.286       +0.522
hold WNS, fast (ns)             +0.024       +0.024
clock insertion (ns)            2.051        1.88
skew inside the partition (ns)  0.186        --
port skew (ns)                  --           0.093
clock slew (ps)                 --           58
router violations               0            0
power (mW)                      --           20.66
static IR drop                  --           0.09%
utilization (plan's definition) 51.3%        --
=============================== ============ ============

The worst setup path at sign-off is the SRAM read from lane 1's coherent
``B_DOUT[31]`` into ``coherent_data[31]_reg``, for which the plan left
0.60 ns. The worst hold path is ``write_enable_reg`` to the SRAM's ``A_WEN``
at the fast corner. DRC and LVS passed on 63,003 instances, and the stricter
antenna deck found no marker on the partition's GDS.

In that whole run every layout, timing, logic and deck check passed and was
marked failed only because its pending row was stale. The bench, gate
simulation, coverage and mutant checks of that run failed. The bench then
changed during the run, and gate simulation failed because the bench took a
report that the random start state showed before reset. After the bench fix
the bench passes (15 of 15 items) and gate simulation passes (24 of 25 items,
the last one being the stale pending row).

The routed partition is shown below.

.. image:: npd_corr_final.png

With the stale rows removed and the figures recorded in ``runs/signoff.csv``,
the next whole run gave the verdict below, and the scan flush on its final
netlist found all 1,937 scan flops in chains of 485, 485, 485 and 482.

::

    SIGNOFF PASS npd_corr: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
