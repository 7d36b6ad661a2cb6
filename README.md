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

![Routed npd_corr partition](runs/npd_corr_final.png)

The picture shows the routed partition (lane 0 green, lane 1 yellow), run R06.

**Status: not signed off.** The partition `npd_corr` gives `SIGNOFF PASS`
(run R07, its figures in `runs/signoff.csv`). The top `npd_top` is placed with
its clock tree built but is not yet routed, so the top's sign-off and the flat
figures are open. Open items stand in `signoff/pending`. The RTL is frozen at
commit 1fae46a, the last change to `rtl/`; later RTL changes need a reason from
a report, a review or a failing test.

## Targets and results

The targets come from the requirements. Each figure names the run that made it
(records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Repetition of both antennas | at most 5,000 cycles | 4,876 cycles | bench `test=workload` |
| Partition size (estimate) | about 17,000 cells | 22,610 cells | R01, sign-off `synth_cells` |
| Top's own logic (estimate) | about 10,000 cells | 10,822 cells | R01 |
| Partition utilization | 52% | 51.3% | R06 |
| Partition setup, slow corner, 5% OCV, 3% uncertainty | slack >= 0 | +0.522 ns | R07 |
| Partition hold, fast corner, 50 ps uncertainty | slack >= 0 | +0.024 ns | R07 |
| Partition static IR drop | 2.0% (its share of 3%) | 0.09% | R07 |
| Partition DRC and LVS | clean | clean | R07 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | R07 |
| Partition scan chains | about 1,000 flops | 485, 485, 485 and 482, all 1,937 flops chained | scan flush on R07's netlist |
| Partition clock insertion inside it | 2.4 ns (budget) | 1.88 ns | R07 |
| Top setup and hold, port budgets (3.3 / 4.4 / 16 ns) | slack >= 0 | not routed; +0.112 ns setup and +0.068 ns hold after its clock tree, estimated wires | R08 |
| Main-clock insertion, flat | at most 5.1 ns | not measured (top not routed) | |
| Main-clock skew, flat | at most 0.6 ns | not measured; 1.67 ns after the top's tree, estimated wires | R08 |
| Top static IR drop | 1.0% | not measured | |
| Analog pair drop | at most 12 mV at 3 mA | not measured on a routed top; 0.67 mV estimate for the planned straps | |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 17 of 20 (partition), 29 of 30 and 16 of 20 (top) | sign-off `mutants` |
| Line and branch coverage | 90% | 100% and 98.4% (partition), 100% and 99.2% (top) | sign-off `coverage` |

## Use

The tools needed are Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Magic, Netgen, Python 3 with NumPy, the
IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command `signoff`, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sources, bench and mutants at both levels, the partition flow through placement, early constraint checks, the floorplan check and the own checks' bad inputs |
| `make LEVEL=npd_corr gds` | the partition from RTL to GDS, one checkpoint per stage in `build/npd_corr/` |
| `make LEVEL=npd_top place` | the top through placement (later stages as they land) |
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
CI. The scan flush passed on the partition's final netlist (chains of 485,
485, 485 and 482 flops). Flat timing, clock insertion and the analog pair need the routed
top and have not run on it.
