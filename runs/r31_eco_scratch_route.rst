.. ============================================================================
.. r31_eco_scratch_route.rst : ECO routed from a DEF copy with nets held
.. ============================================================================

===============================================
R31: ECO routed from a DEF copy with nets held
===============================================

Run R31 made the ECO stage hold every other routed net, the fix that stage
run R30 could not finish. It ran ``make LEVEL=npd_top eco NUM_THREADS=8``
three times on a build folder that held R27's databases, then the final
stage, the GDS and part of the ECO configuration's sign-off.

Method
======

The stage now runs in three sessions. The first makes the edits, destroys
the wires of the plan's nets and writes the database and a DEF copy. The
second reads the DEF copy with the kit's and the views' LEFs, copies the
wire of every other routed net (16,425) into special wires and marks the
net special, then routes the plan's 41 nets globally and in detail and
repairs antennas with jumpers. It writes each routed net as a list of
encoder steps. The third opens the edited database, builds each net's wire
from the steps, compares the stored words with the second session's, and
runs the checks. Routing from DEF did not abort, in line with the trap that
``signoff help closing`` gives for a database opened from .odb.

Attempts
========

The first attempt routed with zero violations, but one plan net broke the
antenna rule and five rounds of jumpers left it unchanged, because global
routing saw no violation on its shorter estimate:

::

    Net: net11446
      Pin:   spare_3_inv_1/A (sg13g2_inv_1)
        Layer: Metal3
          Cumulative area ratio:  220.45
          Required ratio:  200.00 (Cumulative area) (VIOLATED)
    [INFO GRT-0012] Found 0 antenna violations.

``net11446`` is the old data net of ``pll_enable_reg``, which now detours
round the held wires. Its gate ``data_high`` was moved to a NAND with both
inputs joined, as the plan already does for the two flop outputs.

The second attempt passed the stage. The sign-off ``routing`` check of the
ECO'd top then failed:

::

    fail rules/Metal_Spacing/Metal2: 3 ... clknet_4_5_0_ref_group_6_clk and u_reg_port.write
    fail rules/Min_Area/Metal2: 39 ... _00064_ at 1316.160 288.960 um
    fail rules/Min_Area/Metal3: 20
    fail rules/Min_Area/Metal4: 5

The decoder gives no offsets for a router patch, and the shape that the
stage read for it was empty, so patches were lost twice: from the held
nets' special wires, which let the router pass too close to them, and from
the routes handed back. The stage's own comparison walked the path shapes
only, which leave patches out, and saw nothing. A patch's four offsets are
now read from the words stored at its index, the held copies carry them,
and the comparison is of the stored words. Decoding and rebuilding every
routed net of the released top (16,450 nets, 26,608 patches) gave equal
words for all.

The third attempt routed the 41 nets with zero violations:

::

    Held nets: 16425
    [INFO DRT-0199]   Number of violations = 209.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 0.
    Router violations: 0

Results
=======

After the final stage and the GDS, ``signoff run signoff/npd_top_eco1.toml
--only frozen,routing,antenna,goals`` gave:

::

    PASS  antenna      1 of 1 items passed, 38 s
    PASS  frozen       3 of 3 items passed, 72 s
    PASS  routing      6 of 6 items passed, 143 s
    ERROR goals        5 of 7 items passed, 0 s

``goals`` had no figures from the checks left out (repetition cycles and die
area), and its other five passed, ``nets_rerouted`` at 41 among them. The
table below compares the stage with release run R29's.

============================= ================ ================
Figure                        R29              R31
============================= ================ ================
Nets in the plan              38               41
Nets routed again (sign-off)  48               41
Cells added, removed, moved   0                0
Router violations             0                0
Stage time                    3 min (R28)      3.3 min
============================= ================ ================

The rest of the configuration was left to the release run.
