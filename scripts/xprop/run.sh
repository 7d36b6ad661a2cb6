#!/bin/sh
# ============================================================================
# run.sh : four-state reset simulation of npd_top in Icarus
# ============================================================================
#
# Usage: scripts/xprop/run.sh [STIMULUS]
# Prints one XPROP PASS or XPROP FAIL line and exits non-zero on a failure.

cd "$(dirname "$0")/../.." || exit 2

build=${XPROP_BUILD_DIR:-build/checks/xprop}
design=${XPROP_DESIGN:-designs/npd_top.json}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
stimulus=$1
name=reset
[ -n "$stimulus" ] && name=$(basename "$stimulus" .stim)
log=$build/$name.log

fail() {
  echo "XPROP FAIL: cannot run: $*"
  exit 1
}

mkdir -p "$build" || fail "no build folder $build"
[ -f rtl/npd_top.sv ] || fail "rtl/npd_top.sv is missing"
[ -z "$stimulus" ] || [ -f "$stimulus" ] || fail "stimulus $stimulus is missing"

# RTL as the top's design file lists it, with the PLL model in place of its stub
rtl=$(python3 -c '
import glob, json, os, sys
if os.path.exists(sys.argv[1]):
    files = json.load(open(sys.argv[1]))["files"]
else:
    files = sorted(glob.glob("rtl/*.sv"))
print(" ".join(f for f in files if not f.endswith("/pll_122m88.sv")))' "$design") || fail "cannot list the RTL"

# Kit models
# Icarus stops on other cells' specify blocks in the kit's library file, so
# the clock gate's module is taken out of it into the build folder.
cells=$kit/sg13g2_stdcell/verilog
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_slgcp_1.v"
grep -q '^endmodule' "$build/sg13g2_slgcp_1.v" || fail "no sg13g2_slgcp_1 in $cells/sg13g2_stdcell.v"
models="views/pll_122m88_model.sv $build/sg13g2_slgcp_1.v $cells/sg13g2_udp.v"
for model in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
             RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  [ -f "$kit/sg13g2_sram/verilog/$model.v" ] || fail "no kit model $model.v"
  models="$models $kit/sg13g2_sram/verilog/$model.v"
done

# Build
iverilog -g2012 -gspecify -o "$build/npd_xprop_tb.vvp" -s npd_xprop_tb \
  $rtl $models scripts/xprop/npd_xprop_tb.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; fail "iverilog stopped, see $build/build.log"; }

# Run
plusargs=
[ -n "$stimulus" ] && plusargs="+stim=$stimulus"
timeout 900 vvp -n "$build/npd_xprop_tb.vvp" $plusargs > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "vvp ran past 900 s, see $log"

grep '^XPROP' "$log" | grep -v -E '^XPROP (PASS|FAIL)'
verdict=$(grep -E '^XPROP (PASS|FAIL)' "$log" | tail -1)
[ -n "$verdict" ] || fail "no verdict from vvp (status $status), see $log"
echo "$verdict"
[ $status -eq 0 ] || { echo "XPROP FAIL: vvp ended with status $status, see $log"; exit 1; }
case "$verdict" in
  "XPROP PASS"*) exit 0 ;;
  *)             exit 1 ;;
esac
