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

![Routed npd_top](runs/npd_top_final.png)

The picture shows the routed top (run R13): the four partitions hatched, the
TopMetal2 straps, the tone buffer SRAMs and the PLL on the south edge, and the
top's units by colour in the bands and channels.

**Status: not signed off.** The partition's outline was reduced to the
1,421.28 x 956.34 um die at which the routed partition meets the 52%
utilization target, and the top's die follows it at 3,195.84 x 2,458.26 um.
Both levels are being rebuilt on that outline, and the design is signed off
again only when one `make signoff` run from a clean checkout gives
`SIGNOFF PASS` at both levels and every own check passes. The figures below
are those of the previous outline (runs R07, R13 and the clean run R14 of
commit 8ef5081). The RTL is frozen at commit 1fae46a, the last change to
`rtl/`; later RTL changes need a reason from a report, a review or a failing
test.

## Targets and results

The targets come from the requirements. Each figure names the run that made it
(records in `runs/`). Runs R12 and R13, and the own checks on them, were made
from the flow and RTL of commit 871e72f, and R07's figures were repeated by a
whole run of the partition at commit 2859b71.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Repetition of both antennas | at most 5,000 cycles | 4,876 cycles | bench `test=workload` |
| Partition size (estimate) | about 17,000 cells | 22,610 cells | R01, sign-off `synth_cells` |
| Top's own logic (estimate) | about 10,000 cells | 10,694 cells | R13, sign-off `synth_cells` |
| Partition utilization | 52% | 51.3% | R06 |
| Partition setup, slow corner, 5% OCV, 3% uncertainty | slack >= 0 | +0.522 ns | R07 |
| Partition hold, fast corner, 50 ps uncertainty | slack >= 0 | +0.024 ns | R07 |
| Top setup, slow corner, port budgets (3.3 / 4.4 / 16 ns) | slack >= 0 | +0.236 ns | R13 |
| Top hold, fast corner | slack >= 0 | +0.106 ns | R13 |
| Flat setup and hold, both levels with extracted parasitics | slack >= 0 | +0.201 ns setup (slow), +0.008 ns hold (fast) | flat timing on R13 |
| PLL control pins to REF_CLK, flat | 1.5 ns setup, 0.8 ns hold | met with 26.9 ns and 0.109 ns to spare | flat timing on R13 |
| Main-clock insertion, flat | at most 5.1 ns | 3.314 ns | clock insertion on R13 |
| Main-clock skew, flat | at most 0.6 ns | 0.513 ns | clock insertion on R13 |
| Static IR drop | 2.0% partition, 1.0% top (shares of 3%) | 0.09% partition, 0.97% top (VSS) | R07, R13 |
| Analog pair | at most 12 mV at 3 mA, LEF current limits | 0.68 mV, 3% of the current limit | analog pair on R13 |
| DRC and LVS | clean | clean at both levels | R07, R13 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at both levels | R07, R13 |
| Scan chains | about 1,000 flops (partition), 1,300 (top, derived) | 485 most in a partition, 1,266 most at the top; all 10,366 flops flushed | scan flush on R13's netlists |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 16 of 20 at both levels | sign-off `mutants` |
| Line and branch coverage | 90% | 100% and 98.4% (partition), 100% and 99.2% (top) | sign-off `coverage` |

The top's hold after extraction needed the ECO stage of run R12. The flat hold
margin inside the partitions (+0.008 ns) and the top's VSS drop beside the PLL
(0.97% of 1.0%) are the thinnest figures.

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
| `make signoff` | rebuilds both levels to GDS, runs `signoff` on each and the own checks |
| `make handoff` | collects GDS, LEF, Liberty, netlist, SPEF and SDC into `build/handoff/` |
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
`tests/cases/`. The four-state reset simulation passes on the RTL and runs in
CI. On the netlists and extraction of run R13 the scan flush, flat timing with
the PLL pins, clock insertion and the analog pair all pass, with the figures in
the table above (`make own-checks`).
