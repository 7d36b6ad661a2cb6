.. ============================================================================
.. r30_eco_held_nets.rst : ECO stage with the other nets held
.. ============================================================================

==========================================
R30: ECO stage with the other nets held
==========================================

Run R30 tried the fix for release run R29's miss, in which the detailed
router moved ten nets outside the ECO plan. It ran ``make LEVEL=npd_top eco
NUM_THREADS=12`` three times in a working tree, on a build folder that held
R27's databases, with an uncommitted change to the ECO stage. Neither
attempt wrote a database, and the change has not landed.

Method
======

After the touched nets were routed globally, every other routed net
(16,428) was made special, with each shape of its wire copied into a
special wire, so that the detailed router reads it as a fixed obstruction.
Its own wire stays in place. The copy took about 5 s. The router first
stopped on the global routes of the held nets:

::

    [ERROR DRT-0218] Guide is not connected to design for net _06827_

The held nets then lost their global routes before detailed routing.

Attempts
========

With every other net held, the router kept five violations through all 64
iterations (19 minutes). Two are shorts where a held Metal2 wire passes over
a spare's pin that the change uses, and one is a spacing miss beside the
read port's ``address[2]``:

::

    violation type: Short
        srcs: net:clknet_leaf_17_north_group_1_clk net:eco1_address_76
        bbox = (1271.9000, 2398.4750) - (1272.1000, 2398.7650) on Layer Metal2
    violation type: Short
        srcs: net:net8945 net:eco1_data_low
    violation type: Metal Spacing
        srcs: net:_03648_ net:address\[2\]

With those three nets released to the plan (41 nets), the router reached
zero violations in the third iteration, in 40 s:

::

    [INFO DRT-0199]   Number of violations = 191.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.

Both attempts then stopped with ``double free or corruption (!prev)``,
after the router's last line, where the stage removes the special wires.
The same removal without a detailed route between passed on the full top.
A third attempt therefore split the stage into three sessions: the edits
and holds, written to a database; detailed routing of that database in a
session of its own; and the release of the holds with the checks. The
routing session aborted with the same message after its third iteration
(11 violations), before it wrote anything, so the router itself fails on
a database that holds the nets as special wires.

Next
====

The held state is to be routed from DEF in a scratch session, with the
touched nets' routes spliced back into the database, which avoids reading
the special wires from the database. The plan then counts 41 nets.
