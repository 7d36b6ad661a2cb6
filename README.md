<!-- ========================================================================
     README.md : Ingalls-NPD implementation repository
     ======================================================================== -->

# Ingalls-NPD

**Release 1.0, not signed off.** The partition `npd_corr` passes sign-off in
the release run R18 (`SIGNOFF PASS npd_corr`, lock compared, die-area goal
met). The top `npd_top` has no routed database at the new outline: the route
stage of R18 stopped when OpenROAD crashed while removing the chains of
buffers that setup repair had strung, with the slow corner at -0.333 ns. The
top's sign-off, the own checks on final databases and the hand-off are open,
each listed in `signoff/pending` and in the release notes.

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

![Routed npd_top](runs/npd_top_final.png)

The picture shows the routed top of the previous outline (run R13): the four
partitions hatched, the TopMetal2 straps, the tone buffer SRAMs and the PLL on
the south edge, and the top's units by colour in the bands and channels.

## Status

The partition's outline was reduced to the 1,421.28 x 956.34 um die that the
die-area goal allows, where the routed partition fills 52.8% (run R18), and the top's
die follows at 3,195.84 x 2,458.26 um. The release run R18, `make signoff`
from a clean clone of commit f1a25df with the lock beside it, signed off the
partition and failed the top as above. Until one such run gives
`SIGNOFF PASS` at both levels and every own check passes, the design is not
signed off. The previous outline was signed off by runs R07, R13 and R14
(commit 8ef5081). The RTL is frozen at commit 1fae46a, the last change to
`rtl/`.

## Targets and results

The targets come from the requirements. Each figure names the run that made
it (records in `runs/`). Figures of the previous outline are marked with its
runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Repetition of both antennas | at most 5,000 cycles | 4,876 cycles | R18, bench `test=workload` |
| Partition size (estimate) | about 17,000 cells | 22,606 cells | R18, sign-off `synth_cells` |
| Top's own logic (estimate) | about 10,000 cells | 10,694 cells | R18, sign-off `synth_cells` |
| Partition utilization | 52% | 52.8% (the die-area goal allows no closer figure) | R18, floorplan check on the routed partition |
| Partition die area (goal) | at most 1,360,000 um2 | 1,359,227 um2 | R18 |
| Top die area (goal) | at most 7,860,000 um2 | 7,856,206 um2 (floorplan) | R18, not judged |
| Partition setup, slow corner, 5% OCV, 3% uncertainty | slack >= 0 | +0.118 ns | R18 |
| Partition hold, fast corner, 50 ps uncertainty | slack >= 0 | +0.068 ns | R18 |
| Top setup and hold, port budgets (3.3 / 4.4 / 16 ns, 0.20 ns forwarded-clock tolerance) | slack >= 0 | -0.333 ns at global route, not routed | R18 |
| Flat setup and hold, PLL pins, insertion and skew | see the specification | not measured at the new outline; +0.201 / +0.008 ns, 3.314 / 0.513 ns on the previous one | R13 |
| Static IR drop | 2.0% partition, 1.0% top (shares of 3%) | 0.075% partition; top 0.97% (VSS) on the previous outline | R18, R13 |
| Analog pair | at most 12 mV at 3 mA, LEF current limits | 0.68 mV, 3% of the limit, previous outline | R13 |
| DRC and LVS | clean | clean at the partition; top not built | R18 |
| Sign-off | SIGNOFF PASS | PASS `npd_corr`, FAIL `npd_top` | R18 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 16 of 20 at both levels | R18, sign-off `mutants` |
| Line and branch coverage | 90% | 100% and 98.4% (partition), 100% and 99.2% (top) | R18, sign-off `coverage` |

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
| `make signoff` | rebuilds both levels to GDS, runs `signoff --record` on each (the partition beside the top's flow) and the own checks |
| `make handoff RUN=Rnn` | writes GDS, LEF, Liberty per mode and corner, SDC and SPEF per corner and netlists into `build/handoff/` from the last passing sign-off, with a manifest of SHA-256 sums, and checks the Liberty views against the netlists; it refuses files that differ from what that sign-off judged |
| `bash tb/run.sh` | the bench's twelve runs in Verilator |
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
databases, flat timing of both levels with the PLL pins and the forwarded
clocks, clock insertion and skew with the forwarded clocks' tolerance, the
analog pair, and the hand-off views' check (`make check-views`). The
four-state simulation, the floorplan check on the placed partition and the
bad inputs of the first and the analog pair run in CI. On the final databases
they ran last on the previous outline (run R13); run R18 reached only the
four-state simulation before the scan flush stopped for want of a top
netlist.
