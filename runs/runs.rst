.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

====
Runs
====

Each run that decided something is listed below with the stage it reached,
its worst setup slack (WNS) and total negative slack (TNS) at the slow corner
with 5% OCV and 3% setup uncertainty, its worst hold slack, the global-route
overflow, the router's DRC count and the standard-cell area. A dash means the
stage did not produce the figure. Each run has a record of its own in this
folder.

===== ========== ============ ========= ========= ========= ========== ===== ============= ==========================
Run   Level      Stage        WNS (ns)  TNS (ns)  Hold (ns) Overflow   DRC   Area (um2)    Record
===== ========== ============ ========= ========= ========= ========== ===== ============= ==========================
R01   npd_corr   synthesis    --        --        --        --         --    287,542       r01_trial_synthesis.rst
R01   npd_top    synthesis    --        --        --        --         --    --            r01_trial_synthesis.rst
R02   npd_corr   placement    -2.199    -1,062    --        --         --    --            r02_corr_place.rst
R03   npd_corr   placement    +0.028    0         --        0          --    336,653       r02_corr_place.rst
R04   npd_top    placement    +0.008    0         -0.453    --         --    261,744       r04_top_place.rst
R05   npd_corr   clock tree   +0.108    0         +0.102    --         --    --            r05_corr_clock_tree.rst
R06   npd_corr   route        +0.286    0         +0.024    0          0     357,555       r06_corr_route_signoff.rst
R07   npd_corr   sign-off     +0.522    0         +0.024    0          0     357,555       r06_corr_route_signoff.rst
R08   npd_top    global route +0.112    0         +0.068    1,416      --    --            r08_top_clock_route.rst
R09   both       bench        --        --        --        --         --    --            r09_mutants_coverage.rst
R10   npd_top    route        +0.229    0         -0.072    0          0     312,850       r10_top_route_signoff.rst
R11   npd_top    sign-off     +0.240    0         -0.102    0          0     312,850       r10_top_route_signoff.rst
R12   npd_top    ECO          +0.226    0         +0.094    0          0     313,499       r11_top_eco_signoff.rst
R13   npd_top    sign-off     +0.236    0         +0.106    0          0     313,499       r11_top_eco_signoff.rst
R14   both       sign-off     +0.236    0         +0.106    0          0     313,499       r14_release_signoff.rst
R15   npd_corr   final        +0.098    0         +0.058    0          0     361,252       r15_corr_outline.rst
R16   npd_corr   final        +0.009    0         +0.018    0          0     361,193       r16_corr_goal_outline.rst
R17   npd_corr   sign-off     -0.009    -0.053    --        0          0     361,193       r16_corr_goal_outline.rst
R18   npd_corr   sign-off     +0.118    0         +0.068    0          0     361,976       r18_release_run.rst
R18   npd_top    global route -0.333    --        --        0          --    --            r18_release_run.rst
R19   npd_top    sign-off     +0.024    0         +0.073    0          0     315,433       r19_top_no_buffering.rst
R20   npd_top    ECO          +0.105    0         +0.079    --         0     315,433       r20_top_clock_rebalance.rst
R21   npd_corr   sign-off     +0.118    0         +0.068    0          0     361,976       r21_release_run.rst
R21   npd_top    sign-off     +0.105    0         +0.079    0          0     315,433       r21_release_run.rst
R22   npd_corr   sign-off     +0.118    0         +0.068    0          0     361,976       r22_release_run.rst
R22   npd_top    sign-off     +0.105    0         +0.079    0          0     315,433       r22_release_run.rst
R23   npd_top    final        +0.344    0         +0.070    0          0     --            r23_top_timing_driven.rst
R24   npd_corr   sign-off     +0.118    0         +0.068    0          0     361,976       r24_release_run.rst
R24   npd_top    lvs          --        --        --        0          0     --            r24_release_run.rst
R25   npd_corr   sign-off     +0.118    0         +0.068    0          0     361,976       r25_release_run.rst
R25   npd_top    sign-off     +0.344    0         +0.097    0          0     316,495       r25_release_run.rst
R26   npd_corr   route        +0.120    0         +0.101    0          --    not recorded  r25_release_run.rst
R27   npd_corr   sign-off     +0.118    0         +0.068    0          0     361,976       r27_release_run.rst
R27   npd_top    sign-off     +0.344    0         +0.097    0          0     316,495       r27_release_run.rst
R28   npd_top    ECO final    +0.344    0         +0.070    0          0     316,495       r28_eco_stage.rst
R29   npd_corr   sign-off     +0.118    0         +0.068    0          0     361,976       r29_release_run.rst
R29   npd_top    sign-off     +0.344    0         +0.097    0          0     316,495       r29_release_run.rst
R29   eco1       sign-off     +0.344    0         +0.097    0          0     316,495       r29_release_run.rst
R30   eco1       ECO route    --        --        --        --         0     --            r30_eco_held_nets.rst
R31   eco1       ECO route    --        --        --        --         0     --            r31_eco_scratch_route.rst
R32   npd_corr   sign-off     +0.118    0         +0.068    0          0     361,976       r32_release_run.rst
R32   npd_top    sign-off     +0.344    0         +0.097    0          0     316,495       r32_release_run.rst
R32   eco1       sign-off     +0.344    0         +0.097    0          0     316,495       r32_release_run.rst
R33   npd_corr   sign-off     +0.118    0         +0.068    0          0     361,976       r33_top_base_layers.rst
R33   npd_top    sign-off     +0.129    0         +0.040    0          0     318,019       r33_top_base_layers.rst
R34   npd_top    sign-off     +0.144    0         +0.046    0          0     318,033       r34_top_clock_balance.rst
R35   npd_corr   sign-off     +0.118    0         +0.068    0          0     361,976       r35_release_run.rst
R35   npd_top    sign-off     +0.144    0         +0.046    0          0     318,033       r35_release_run.rst
R36   npd_top    sign-off     +0.142    0         +0.090    0          0     318,150       r36_top_output_hold.rst
R37   npd_corr   sign-off     +0.118    0         +0.068    0          0     361,976       r37_release_run.rst
R37   npd_top    sign-off     +0.142    0         +0.090    0          0     318,150       r37_release_run.rst
===== ========== ============ ========= ========= ========= ========== ===== ============= ==========================

Run R26 has no record of its own, and release run R25's record names it.
It repeated R25 with ``make signoff NUM_THREADS=12`` on a clean clone of
commit 45d97b0, which mends the first of R25's two bad inputs. It was
stopped after 17 minutes, when the second bad input was found to need a
further commit, and release run R27 was started from that commit. The
partition was then in its route stage, at the detailed router's pin
access, so the top was not built and neither sign-off nor the hand-off ran.
Its figures are the flow's on the partition's global routes after repair,
setup at the slow corner and hold at the fast corner. Its cell area was not
recorded.

The level ``eco1`` is the top after its register file ECO, judged as
``npd_top-eco1``. It failed sign-off in R29 on the goal of rerouted nets
alone. R30 stopped after detailed routing, with the router's count of
violations at 0, and wrote no database.
R31 made the ECO stage and checked its routing on the ECO'd top, whose
timing was left to the release run. R32 signed off all three.

R33 to R36 build release 1.3, whose top has new base layers. R33 missed
only the main clock's skew target among the own checks, and R34 made the
ECO stage again with the late clock groups balanced. Release run R35 signed
that layout off and was stopped in its hand-off, whose chip-level check had
failed on the same layout, and R36 made the ECO stage with the output ports
held. Release run R37 signed release 1.3 off.
