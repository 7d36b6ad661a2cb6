#!/bin/sh
# ============================================================================
# run.sh : builds the top-level bench and runs its cases
# ============================================================================

# tb/run.sh [-i] [+test=NAME ...] builds with Verilator, or Icarus with -i, and
# runs the given entries or those of designs/npd_top.json. The sign-off command
# stays the official runner.

set -e
cd "$(dirname "$0")/.."

simulator=verilator
if [ "$1" = "-i" ]; then
  simulator=icarus
  shift
fi

build=build/tb/$simulator
mkdir -p "$build"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
period=32.552

# Sources
rtl=$(python3 -c '
import glob, json, os
if os.path.exists("designs/npd_top.json"):
    files = json.load(open("designs/npd_top.json"))["files"]
else:
    files = sorted(glob.glob("rtl/*.sv"))
print(" ".join(f for f in files if not f.endswith("/pll_122m88.sv")))')
models="views/pll_122m88_model.sv tb/sg13g2_slgcp_1.sv
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
bench="tb/npd_tb.sv tb/npd_checks.sv"

if [ $# -eq 0 ]; then
  set -- $(python3 -c '
import json, os
runs = ["+test=" + name for name in ("workload", "framing", "overflow", "soft_reset", "lock_loss",
        "chip_reset", "fullscale", "antenna0", "ready_random", "silent", "commit", "scale128")]
if os.path.exists("designs/npd_top.json"):
    runs = json.load(open("designs/npd_top.json"))["bench"]["plusargs"]
print(" ".join(run.replace(" ", ",") for run in runs))')
fi

# Build
if [ $simulator = verilator ]; then
  verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps -y rtl \
    --top-module npd_tb -Mdir "$build/obj" -o npd_tb \
    $rtl $models $bench > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
  simulate="$build/obj/npd_tb"
else
  iverilog -g2012 -y rtl -Y .sv -o "$build/npd_tb.vvp" -s npd_tb $rtl $models $bench > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; exit 1; }
  simulate="vvp -n $build/npd_tb.vvp"
fi

# Runs
failed=0
total=0
for run in "$@"; do
  name=$(echo "$run" | sed 's/^+//; s/,+/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  $simulate $(echo "$run" | tr ',' ' ') +period_ns=$period > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q -E '%Error|^ERROR' "$log"; then
    failed=$((failed + 1))
    verdict=${verdict:-"BENCH FAIL (no verdict)"}
  fi
  figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  printf '%-24s %7.1f s  %s %s\n' "$name" "$seconds" "$verdict" "$figure"
done
printf '%-24s %7.1f s  %d failed\n' "all" "$total" "$failed"
[ $failed -eq 0 ]
