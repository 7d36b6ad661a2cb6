.. ============================================================================
.. r28_eco_stage.rst : run R28, register file ECO on the top
.. ============================================================================

=====================================
R28: register file ECO on the top
=====================================

Run R28 made the metal-only ECO of release 1.2 on the top's routed
database of a build folder that held release run R27's databases, whose
stamps matched the release 1.1 sources, and judged it. It is a stage run
in a working tree, not a release run: the partition and the top were not
rebuilt, and the hand-off and the own checks of the ECO'd top did not run.

ECO stage
=========

``make LEVEL=npd_top eco`` mapped the 16 gates of ``eco/npd_top_eco1.tcl``
onto spares of ``spare_3``, ``spare_5``, ``spare_8`` and ``spare_10`` and
routed 38 nets again in 3 minutes at 12 threads:

::

    Gate data_next    sg13g2_nand2_1  spare_8_nand2_1          144.7 um from reg_rdata[0]_reg
    Gate main_reset   sg13g2_nand2_1  spare_3_nand2_0          469.8 um from pll_enable_reg
    ECO plan: 16 spare cells, 38 nets to route
    Router violations: 0
    FLOW CHECKS CLEAN

Three attempts came first, each stopped:

* Started from the filled final database with jumpers set on the global
  routes ahead of detailed routing, the router stopped with
  ``[ERROR DRT-1231] Pin u_reg_port.request_reg/SCD does not have access
  point`` on a touched net. Routing the same net alone, without the
  jumpers, passed, so the stage now repairs only what the detailed routes
  break, and starts from the database after the timing ECO, ahead of fill.
* With single inputs at the end of the two long interlock nets, the
  detailed routes read cumulative antenna ratios of 218 and 264 against 200
  (``status_main_reset_reg/Q`` over 1.5 mm, ``pll_enable_reg/Q`` over
  0.5 mm), and the jumper repair changed nothing in five rounds. The list
  now ends each on an input of double gate area (a NAND with both inputs
  joined, an ``inv_2``), and no net breaks the rule.
* The net into ``fanout8826`` was routed again for its antenna ratio. The
  jumper repair found no violation on its global route, even with a 10%
  margin. The new route reads 165.3 up to Metal4 (199.7 before).

The final stage then filled, extracted and timed the ECO'd top. The flow's
figures equal release 1.1's, apart from slow hold:

================ =============== ===============
Figure           Release 1.1     ECO'd top
================ =============== ===============
setup, slow      +0.344 ns       +0.344 ns
hold, slow       +0.297 ns       +0.292 ns
setup, fast      +2.278 ns       +2.278 ns
hold, fast       +0.070 ns       +0.070 ns
================ =============== ===============

Sign-off
========

``signoff run signoff/npd_top_eco1.toml`` passed lock, size, structure,
crossings, placement, equiv, antenna, parasitics, electrical, grid,
slack (42 of 42), corners, frozen (3 of 3: base layers, pins and outline
equal to release 1.1's final database), clocks, constrained, exceptions,
sdc, macros, routing, power, rtl, ir and lvs. It failed three checks:

::

    fail bench/runs: 16 runs (at most 12)
    fail run/test=revision: BENCH FAIL missing tests/cases/revision.stim

The bench opened its case files from the project's folder, where the four
new cases are not, and so did gate simulation. The bench now takes the
patched copy's folder (``+cases``), and a run of lock, design and bench
afterwards passed the bench's 20 items. The design check's limit of 12
runs stands in ``signoff/pending``. The DRC, mutant, coverage and goal
checks had not ended when this record was written.

``signoff run signoff/npd_top.toml`` on the derated partition views, without
``--record``, gave the line below, with slack 42 of 42 at the figures of
release 1.1 and the record check (16 of 16) against the committed
``runs/signoff.csv``:

::

    SIGNOFF PASS npd_top: 31 passed; not applicable: frozen, rebuilt, faults

The clock insertion check of release 1.2, run on release run R27's
databases, gives the main clock 0.647 ns of skew at the slow corner with the
sign-off derates and the common path removed, against 0.6 ns (nominal
spread 0.384 ns), which stands in ``signoff/pending``.

Release run R29 made the same ECO'd top (equal GDS) and judged it in full.
DRC, mutants, coverage and the cell goals passed there, and the goal of
rerouted nets failed at 48 against 38, since the detailed router had also
moved ten nets outside the plan (``r29_release_run.rst``).
