.. ============================================================================
.. r15_corr_outline.rst : partition on the free-area outline, 252 rows
.. ============================================================================

==========================================
R15 Partition on the free-area outline
==========================================

The partition was rebuilt from RTL to its views on the outline that the new
derivation gave from the free area of the whole core, with spare cells, the
flow's timing on the platform's Liberty with sign-off's capacitance scale,
and the ECO stage at a hold target of 0.06 ns. It ran at 8 threads in a clone
of its own, to the views, and was not judged by sign-off.

A first attempt on the kit's Liberty was stopped in detailed routing, once
the correlation below was found. It had placed at -0.166 ns and come out of
global routing at +0.110 ns, and its figures are not used.

The floorplan gave 252 rows from the synthesized area of 287,650 um2 and a
growth of 1.25:

::

    rows at the target utilization                  252
    free area of the core                        691399 um2
    die                                         1421.28 x 960.12 um

The die is 1,364,580 um2, over the specification's goal of 1,360,000 um2. The
routed partition holds 361,252 um2 of cells, 210 of them spare, so the
growth from synthesis to routing is 1.256, and the floorplan check reads:

::

    PASS  utilization 52.2% (26611 cells with 210 spare, 361252 um2 over 691523 um2
          of core less 4 macros and halos), routed window 47.0 to 57.0%

At 251 rows the same cells would fill 52.6%. The outline is therefore capped
by the goal at 251 rows from the next run on, and the derivation in the
specification gives both figures.

The stages' figures are given below, at the slow corner for setup and the
fast corner for hold, in ns.

============================ ========= ========= ==========
Stage                        WNS       TNS       Hold
============================ ========= ========= ==========
placement                    -0.012    -0.217    --
clock tree, after repair     -0.017    -0.017    +0.098
global route, after repair   +0.110    0         +0.111
routes extracted, ECO plan   +0.099    0         +0.015
final, extracted             +0.098    0         +0.058
============================ ========= ========= ==========

The ECO plan put 13 delay cells on grid SRAM pins (write enables, data and
addresses) whose hold was under 0.06 ns on the extracted routes, and the
final extraction read +0.058 ns. Global routing had no overflow and the
router left no violation and no antenna.

The extracted figures now come from the platform's cell Liberty, which
sign-off reads, and from the nominal extraction with its capacitance read
1.12 times at the slow corner and 0.88 times at the fast one. On the last
signed-off partition these settings gave sign-off's hold of +0.024 ns to the
picosecond, where the kit's Liberty had read the grid SRAMs' write enables
16 ps worse in flat timing, and the unscaled extraction had read the top's
PLL control pins up to 64 ps kinder than sign-off.

Not checked in this run: sign-off itself, flat timing and the scan flush.
