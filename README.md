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

![Routed npd_top](runs/npd_top_final_r37.png)

The picture shows the routed top of release run R37: the four partitions
hatched, the TopMetal2 straps, which stop short of the PLL's keep-out, the
tone buffer SRAMs and the PLL on the south edge, and the top's units by
colour in the bands and channels (`make LEVEL=npd_top final_image`).

## Status

**Release 1.3, signed off.** Release 1.3 is a base-layer release of the
top. It closes an open window when a repetition marked with `tone_window`
is lost, holds every main-domain reset long enough for `STATUS.RESET_SEEN`
to see it, takes release 1.2's PLL disable interlock and `REVISION`
register into `rtl/`, balances the top's late clock groups so that the
main clock's skew meets its target, and holds the report outputs long
enough for the chip-level constraints. The partition is unchanged. The
release run R37, `make signoff` and `make handoff` from a clean clone of
commit d904bd2 with the specification's locked limits beside it, gave
`SIGNOFF PASS npd_corr` (30 passed) and `SIGNOFF PASS npd_top` (31 passed,
on the derated partition views) with the lock compared, and every own
check passed with its bad inputs. `signoff/pending` is empty. The
partition's GDS carries the SHA-256 sum of releases 1.1 and 1.2. The
release notes give the changes, what was run and the open items.

Earlier releases are built from their own commits: release 1.2 from commit
2bd6763, where `make signoff` also makes its metal-only ECO, release 1.1
from commit 4d47fc7 and release 1.0 from commit 51263dc. The ECO's patch,
gate list, make rules and scripts and its sign-off configuration
(`eco/`, `flow/eco.mk`, `flow/common/metal_eco.tcl`,
`flow/common/metal_eco_route.tcl`, `flow/common/metal_eco_close.tcl`,
`flow/common/eco_wires.tcl`, `signoff/npd_top_eco1.toml`) stay in the tree
and run at commit 2bd6763. Release 1.3 neither builds nor tests them.

The partition's die is 1,421.28 x 956.34 um, the largest that the die-area
goal allows, where the routed partition fills 52.8%, and the top's die
follows at 3,195.84 x 2,458.26 um. The lock holds `rtl/` but for the tone
input, sequencer, reset control, register file, status copy, PLL control
and top level, which release 1.3 changes.

## Targets and results

The targets come from the requirements. Each figure names the run that made
it (records in `runs/`). The own checks time the routed flat design, both
levels with their extraction, and the sign-off command times each level with
the partitions as abstracts at the top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Repetition of both antennas | at most 5,000 cycles | 4,876 cycles | R37, bench `test=workload` |
| Partition size (estimate) | about 17,000 cells | 22,606 cells | R37, sign-off `synth_cells` |
| Top's own logic (estimate) | about 10,000 cells | 10,851 cells | R37, sign-off `synth_cells` |
| Partition utilization | 52% | 52.8% (the die-area goal allows no closer figure) | R37, floorplan check on the routed partition |
| Partition die area (goal) | at most 1,360,000 um2 | 1,359,227 um2 | R37, sign-off `goals` |
| Top die area (goal) | at most 7,860,000 um2 | 7,856,206 um2 | R37, sign-off `goals` |
| Partition setup, slow corner, 5% OCV, 3% uncertainty | slack >= 0 | +0.118 ns | R37 |
| Partition hold, fast corner, 50 ps uncertainty | slack >= 0 | +0.068 ns | R37 |
| Top setup and hold, port budgets (3.3 / 4.4 / 16 ns, 0.20 ns forwarded-clock tolerance), derated partition views | slack >= 0 | +0.142 ns setup (slow), +0.090 ns hold (fast, output hold of `rpt_data`) | R37 |
| Flat setup and hold, both levels extracted | slack >= 0 | +0.169 ns setup (slow), +0.068 ns hold (fast) | R37, flat timing |
| Forwarded-clock relations at the `fe_clk` and `ctl_clk` pins, slow and fast | slack >= 0 | worst +0.221 ns (report hold, fast) | R37, flat timing |
| PLL control pins to REF_CLK, flat | 1.5 ns setup, 0.8 ns hold | met with 26.9 ns and 0.173 ns to spare | R37, flat timing |
| Main-clock insertion, flat, late derate 1.05 | at most 5.1 ns | 3.156 ns (slow), 1.377 ns (fast) | R37, clock insertion |
| Main-clock skew, flat, 5% OCV, common path removed | at most 0.6 ns | 0.578 ns (slow), 0.247 ns (fast); nominal spread 0.318 ns (slow) | R37, clock insertion |
| Static IR drop | 2.0% partition, 1.0% top (shares of 3%) | 0.075% partition; top VSS 0.40%, VDD 0.35% | R37 |
| Analog pair drop | at most 12 mV at 3 mA | 0.68 mV | R37, analog pair |
| Analog pair current | LEF DC limit of each strap, 90 mA | 3.0 mA, 3% of the limit | R37, analog pair |
| DRC and LVS | clean | clean at both levels | R37 |
| Sign-off | SIGNOFF PASS in one clean run | PASS `npd_corr` and `npd_top` | R37 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 at each level; 17 of 20 (partition) and 16 of 20 (top) in control | R37, sign-off `mutants` |
| Line and branch coverage | 90% | 100% and 98.4% (partition), 100% and 99.3% (top) | R37, sign-off `coverage` |

The sign-off command's own clock skew at the top, 0.450 ns (R37), is that of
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
| `make LEVEL=npd_top gds` | the top from RTL to GDS, with the timing ECO stage on the routed database |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` on `npd_corr` and `npd_top` against the committed figures, and the own checks |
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
bad inputs of the first and the analog pair run in CI. In release run R37
every one passed with every bad input (21 of 21 cases), and the views'
check and the chip-level constraints' check passed on the hand-off.

The bench's checkers bound inside the design (`tb/npd_checks.sv`) hold the
broadcast, first-write and accumulate latencies, the lane clock while idle
and the coherent grid's write slots. The sign-off bench may not reach inside
the design, so they run only in `tb/run.sh`, and each is seen to fail on a
patched copy of the RTL (`tests/cases/delay_*.patch`,
`tests/cases/mutant_*.patch`). CI runs both.
