.. ============================================================================
.. r08_top_clock_route.rst : top scan, clock tree and first global route
.. ============================================================================

=================================================
R08 Top scan chains, clock tree and global route
=================================================

The top was stitched, given its clock tree and routed globally with the
partition's views from its routed database (run R06).

Scan stitching by script made nine chains. Each main-domain chain holds about
296 of the top's flops followed by two partition chains, and 17 reset-control
flops stay out of the chains.

::

    Chain 0:  295 top flops, then u_corr0 chains 0 and 1
    ...
    Chain 7:  296 top flops, then u_corr3 chains 2 and 3
    Chain 8:  251 ref flops
    Top scan flops on chains: 2618 of 2618

A main-domain chain is thus about 296 + 970 = 1,266 flops, over the plan's
"about 1,000". The specification's test section gives the reason.

After the tree and repair the top read as follows, on estimated wires.

=========== ============== ============= ==============
Corner      setup WNS (ns) setup TNS     hold WNS (ns)
=========== ============== ============= ==============
slow        +0.112         0             +0.107
fast        +1.985         0             +0.068
=========== ============== ============= ==============

The tree's own report measures over the partitions' clock pins without the
partitions' internal latency:

::

    CLOCK clk_main slow insertion 3.182 ns skew 1.667 ns macro advance 1.458 ns
    CLOCK clk_ref slow insertion 2.502 ns skew 0.273 ns macro advance 0.000 ns

The partition's own tree adds 1.33 to 1.54 ns at the slow corner behind its
clock pin, which is about the 1.458 ns by which the macros' pins lead the top's
flops, so the flat spread is expected to be far smaller than 1.667 ns. It is
measured only on the routed flat design, which does not exist yet.

The first global route overflowed:

::

    Total          1649748        247280           14.99%             6 /  8 / 1416
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion map shows the overflow along the central and horizontal
channels and in the south and north bands, where the top's 13,900 cells are
packed between the partitions, whose abstracts block every layer from Metal1
to TopMetal1. The top is therefore not routed, and the fixes under trial are
the placement density in the channels and the layer adjustments there. This
is finding R10's case, which stays open.

Trial placements from the same grid database, outside the committed flow,
then routed globally without overflow, as listed below. They differ from the
first run in the placement density, and all but v35 also in soft blockages
over parts of the channels (the S variants) or in the layer adjustments, which
raise the routing resource from 1,649,748 to 1,883,216. None of them has been
taken through detailed routing or into the committed flow yet.

========= ================= ================= ============
Variant   Placement density Usage             Overflow
========= ================= ================= ============
first     0.60              14.99%            1,416
v35       0.35              17.66%            6
v45       0.45              12.88%            0
vS45      0.45, blockages   11.19%            0
vS60      0.60, blockages   9.90%             0
========= ================= ================= ============

.. image:: npd_top_congestion.png
