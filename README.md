<!-- ========================================================================
     README.md : Ingalls-NPD implementation repository
     ======================================================================== -->

# Ingalls-NPD

Ingalls-NPD is the NB-IoT random-access (NPRACH) preamble detector of a LEO
satellite's uplink baseband, in IHP SG13G2 at 122.88 MHz. It correlates the
front end's FFT tones of a 48-subcarrier, 3.75 kHz allocation on two antennas
against 16 delay and 5 residual-Doppler hypotheses for every start
subcarrier, adds antennas and repetitions non-coherently and reports each start
whose peak clears a noise-floor threshold. The top `npd_top` holds four
hardened correlator partitions `npd_corr` (two lanes and four two-port SRAMs
each) in a 2x2 array, a ping-pong tone buffer of two single-port SRAMs, the
sequencer, collector, report queue, register file and the PLL `pll_122m88` as
a black box.

![Routed npd_top](runs/npd_top_final_r27.png)

The picture shows the routed top of release run R27, whose GDS release run
R32 rebuilt unchanged and the ECO keeps below its wires: the four partitions
hatched, the TopMetal2 straps, which stop short of the PLL's keep-out, the
tone buffer SRAMs and the PLL on the south edge, and the top's units by
colour in the bands and channels (`make LEVEL=npd_top final_image`).

## Status

**Release 1.2, signed off by the sign-off command, one own check missed.**
Release 1.2 is a metal-only ECO of release 1.1's top: the PLL disable
interlock and the `REVISION` register, made with spare cells and metal
alone (`make eco-gds`, sign-off configuration `signoff/npd_top_eco1.toml`),
with the corrections of a review of release 1.1. The release run R32,
`make signoff` and `make handoff` from a clean clone of commit 0004caf with
the specification's locked limits beside it, gave `SIGNOFF PASS npd_corr`
(30 passed), `SIGNOFF PASS npd_top` (31 passed, on the derated partition
views) and `SIGNOFF PASS npd_top-eco1` (32 passed: 41 nets routed again
against the plan's 41, no cell added, removed, moved or resized), with the
lock compared. Both base GDS carry the SHA-256 sums of release 1.1. The own
checks passed on both tops except clock insertion, where the main clock's
skew with OCV is 0.647 ns against 0.6 ns. That miss stands in
`signoff/pending`, and its fix, the tree's balance, needs a base-layer
release. The hand-off views are written from the ECO'd top, and the
release notes give the changes, what was run and the open items.

**Release 1.1, signed off.** The release run R27, `make signoff` and
`make handoff` from a clean clone of commit 631f4b7, gave `SIGNOFF PASS` at
both levels with the lock compared, and every own check passed. Release 1.1
is built without the ECO targets (`make signoff-corr signoff-top`,
`make handoff HANDOFF_TOP=npd_top RUN=Rnn`) or from commit 4d47fc7, and R32
rebuilt its GDS unchanged. Release 1.0 stays buildable from commit 51263dc.

The partition's die is 1,421.28 x 956.34 um, the largest that the die-area
goal allows, where the routed partition fills 52.8%, and the top's die
follows at 3,195.84 x 2,458.26 um. `rtl/` is frozen at commit 1fae46a and
locked.

## Targets and results

The targets come from the requirements. Each figure names the run that made
it (records in `runs/`). The own checks time the routed flat design, both
levels with their extraction, and the sign-off command times each level with
the partitions as abstracts at the top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Repetition of both antennas | at most 5,000 cycles | 4,876 cycles | R32, bench `test=workload` |
| Partition size (estimate) | about 17,000 cells | 22,606 cells | R32, sign-off `synth_cells` |
| Top's own logic (estimate) | about 10,000 cells | 10,694 cells (10,719 with the ECO) | R32, sign-off `synth_cells` |
| Partition utilization | 52% | 52.8% (the die-area goal allows no closer figure) | R32, floorplan check on the routed partition |
| Partition die area (goal) | at most 1,360,000 um2 | 1,359,227 um2 | R32, sign-off `goals` |
| Top die area (goal) | at most 7,860,000 um2 | 7,856,206 um2 | R32, sign-off `goals` |
| Partition setup, slow corner, 5% OCV, 3% uncertainty | slack >= 0 | +0.118 ns | R32 |
| Partition hold, fast corner, 50 ps uncertainty | slack >= 0 | +0.068 ns | R32 |
| Top setup and hold, port budgets (3.3 / 4.4 / 16 ns, 0.20 ns forwarded-clock tolerance), derated partition views | slack >= 0 | +0.344 ns setup (slow), +0.097 ns hold (fast), with and without the ECO | R32 |
| Flat setup and hold, both levels extracted | slack >= 0 | +0.344 ns setup (slow), +0.068 ns hold (fast), with and without the ECO | R32, flat timing |
| Forwarded-clock relations at the `fe_clk` and `ctl_clk` pins, slow and fast | slack >= 0 | worst +0.244 ns (report hold, fast; +0.231 ns with the ECO) | R32, flat timing |
| PLL control pins to REF_CLK, flat | 1.5 ns setup, 0.8 ns hold | met with 26.3 ns and 0.170 ns to spare, with and without the ECO | R32, flat timing |
| Main-clock insertion, flat, late derate 1.05 | at most 5.1 ns | 3.223 ns (slow), 1.381 ns (fast) | R32, clock insertion |
| Main-clock skew, flat, 5% OCV, common path removed | at most 0.6 ns | 0.647 ns (slow, missed, pending), 0.237 ns (fast); nominal spread 0.384 ns (slow), 0.385 ns with the ECO | R32, clock insertion |
| Static IR drop | 2.0% partition, 1.0% top (shares of 3%) | 0.075% partition; top VSS 0.40%, VDD 0.35% | R32 |
| Analog pair drop | at most 12 mV at 3 mA | 0.68 mV | R32, analog pair |
| Analog pair current | LEF DC limit of each strap, 90 mA | 3.0 mA, 3% of the limit | R32, analog pair |
| DRC and LVS | clean | clean at both levels and on the ECO'd top | R32 |
| Sign-off | SIGNOFF PASS in one clean run | PASS `npd_corr`, `npd_top` and `npd_top-eco1` | R32 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 16 of 20 at each level and on the ECO | R32, sign-off `mutants` |
| Line and branch coverage | 90% | 100% and 98.4% (partition), 100% and 99.2% (top, with and without the ECO) | R32, sign-off `coverage` |

The sign-off command's own clock skew at the top, 0.564 ns (R32), is that of
`clk_ref` over its own sinks, with the partitions as abstracts. The main
clock's insertion and skew are judged on the flat design above.

## Use

The tools needed are Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Magic, Netgen, Python 3 with NumPy, the
IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command `signoff`, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sources, bench and mutants at both levels, the partition flow through placement, early constraint checks, the floorplan check and the own checks' bad inputs |
| `make LEVEL=npd_corr gds` | the partition from RTL to GDS, one checkpoint per stage in `build/npd_corr/` |
| `make LEVEL=npd_top gds` | the top from RTL to GDS, with the ECO stage on the routed database |
| `make signoff` | rebuilds both levels to GDS, makes the ECO, runs `signoff` on `npd_corr`, `npd_top` and `npd_top_eco1` against the committed figures, and the own checks of both tops |
| `make handoff RUN=Rnn` | writes GDS, LEF, Liberty per mode and corner, SDC and SPEF per corner and netlists into `build/handoff/` from the last passing sign-off, with a manifest of SHA-256 sums, and checks the Liberty views against the netlists; it refuses files that differ from what that sign-off judged |
| `bash tb/run.sh` | the bench's runs in Verilator, with the latency, lane-clock and grid-write checkers bound inside the design |
| `sh tests/cases/checker_case.sh PATCH FOLDER` | one checker case: the bench on a patched copy of `rtl/` must fail on the checker that the patch names |
| `python3 model/gen_cases.py` | regenerates the bench cases from the reference model |

`build/` is a scratch folder and may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, preamble synthesis, case generator |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated bench cases and the own checks' bad inputs |
| `constraints/` | SDC by level and mode (`func`, `shift`) and for the flow |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage |
| `views/` | PLL abstract, Liberty for three corners and behavioral model |
| `scripts/` | own checks: floorplan and scan targets, four-state reset, scan flush, flat timing, clock insertion, analog pair |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

## Own checks

The sign-off command does not trace scan chains, time the levels flat or
measure the analog pair, so short scripts of the project's own cover these.
Each prints PASS or FAIL with its figure and fails on a bad input kept in
`tests/cases/` (`make check-cases`). They are the four-state reset
simulation, the scan flush through every chain with the count of stitched
flops, the floorplan and scan-plan check on the placed and the final
databases with the PLL keep-out, flat timing of both levels with the PLL
pins, the `u_pll/LOCK` bound and the six forwarded-clock relations at the
slow and fast corners, clock insertion and skew at every corner with the
forwarded clocks' tolerance and no delay cell on a clock, the analog pair,
and the hand-off views' one-sided check (`make check-views`). The
four-state simulation, the floorplan check on the placed partition and the
bad inputs of the first and the analog pair run in CI. In release run R32
they ran on the top with and without the ECO, and every one passed with
every bad input (21 of 21 cases), except clock insertion, whose skew with
OCV is listed in `signoff/pending`. The views' check and the chip-level
constraints' check passed on the ECO'd top's hand-off.

The bench's checkers bound inside the design (`tb/npd_checks.sv`) hold the
broadcast, first-write and accumulate latencies, the lane clock while idle
and the coherent grid's write slots. The sign-off bench may not reach inside
the design, so they run only in `tb/run.sh`, and each is seen to fail on a
patched copy of the RTL (`tests/cases/delay_*.patch`,
`tests/cases/mutant_*.patch`). CI runs both.
