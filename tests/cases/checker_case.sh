#!/bin/sh
# ============================================================================
# checker_case.sh : a patched RTL copy must trip a bench checker
# ============================================================================

# tests/cases/checker_case.sh PATCH FOLDER applies PATCH to a copy of rtl/ in
# FOLDER, builds the bench on it with Verilator and runs the workload, which
# must fail on the checker that the patch names in its first line. A
# "# define: NAME" line adds a Verilog define to the build.

set -e
cd "$(dirname "$0")/../.."
patch_file=$1
folder=$2
if [ ! -f "$patch_file" ] || [ -z "$folder" ]; then
  echo "FAIL usage: $0 PATCH FOLDER"
  exit 1
fi
checker=$(sed -n '1s/^# checker: //p' "$patch_file")
if [ -z "$checker" ]; then
  echo "FAIL $patch_file names no checker"
  exit 1
fi

defines=$(sed -n 's/^# define: /-D/p' "$patch_file")

# Copy
rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl "$folder/rtl"
patch -s -p1 -d "$folder" < "$patch_file"

# Build
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rtl=$(python3 -c '
import json, sys
files = json.load(open("designs/npd_top.json"))["files"]
print(" ".join(sys.argv[1] + "/" + f for f in files if not f.endswith("/pll_122m88.sv")))' "$folder")
models="views/pll_122m88_model.sv tb/sg13g2_slgcp_1.sv
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps -y "$folder/rtl" \
  --top-module npd_tb -Mdir "$folder/obj" -o npd_tb $defines \
  $rtl $models tb/npd_tb.sv tb/npd_checks.sv > "$folder/build.log" 2>&1 || { echo "FAIL build, see $folder/build.log"; exit 1; }

# Run
"$folder/obj/npd_tb" +test=workload +period_ns=32.552 > "$folder/run.log" 2>&1 || true
line=$(grep -m 1 'Assertion failed' "$folder/run.log" || true)
if echo "$line" | grep -E -q "$checker"; then
  echo "PASS the checker fires: $line"
else
  echo "FAIL no \"$checker\" in $folder/run.log"
  exit 1
fi
