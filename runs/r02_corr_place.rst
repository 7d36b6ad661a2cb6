.. ============================================================================
.. r02_corr_place.rst : first placement of the partition
.. ============================================================================

=================================
R02, R03 First partition placement
=================================

The partition was placed at full size on its designed floorplan: coherent
SRAMs north in R0, non-coherent SRAMs south in MX, lane 0 west, pins on the
east edge within the logic band, and each SRAM's read registers fixed beside
its data pins (17.1 um at worst against 20 um). The outline came from the
synthesized cell area, a growth of 1.25 and the 52% target, giving a die of
1,421.28 x 963.90 um.

After global placement, repair and detailed placement, the slow corner read as
follows.

::

    worst slack max -2.199
    tns max -1062.024
    [INFO RSZ-0094] Found 1639 endpoints with setup violations.

Every violating endpoint was a flop's scan-enable pin. ``scan_en`` and
``rst_n`` carry the top's 60% share of the period, which leaves 3.25 ns to
reach about 1,940 flops, and the buffer trees that repair_design built for
them were made of small cells. ``repair_timing -setup`` after detailed
placement upsized 53 cells on those trees.

=================== =========== ===========
Figure              R02         R03
=================== =========== ===========
WNS (ns)            -2.199      +0.028
TNS (ns)            -1,062      0
utilization         --          48.5%
=================== =========== ===========

The worst register-to-register path after repair was
``g_lane[1].u_lane.sine[4]_reg`` to ``u_derotate.partial_qs_low[20]_reg``
(6.82 ns, slack +0.64 ns), and the SRAM read into ``coherent_data`` had
+0.66 ns. A trial global route showed no overflow (Metal2 49%, Metal3 42%).
Utilization is by the plan's definition. Hold was not judged at this stage.

The placed partition is shown below (lane 0 green, lane 1 yellow).

.. image:: npd_corr_place.png
