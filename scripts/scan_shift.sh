#!/bin/sh
# ============================================================================
# scan_shift.sh : scan flush through the chains of a final netlist
# ============================================================================
#
# Usage: scripts/scan_shift.sh npd_corr|npd_top [STIMULUS]
# Netlists: CORR_NETLIST and TOP_NETLIST, else sign-off's final netlist of
# the level, else the flow's 8_final.v. SCAN_MAX_CHAIN is the longest chain
# allowed: 1,100 in a partition, the plan's "about 1,000" flip-flops, and
# 1,300 at the top, where each main-domain chain joins two partition chains
# and an eighth of the top's flops (the specification's test section).

cd "$(dirname "$0")/.." || exit 2

level=$1
stimulus=$2
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "SCAN FAIL: cannot run: $*"
  exit 1
}

case "$level" in
  npd_corr) chains=4 max_chain=${SCAN_MAX_CHAIN:-1100} ;;
  npd_top)  chains=9 max_chain=${SCAN_MAX_CHAIN:-1300} ;;
  *)        fail "level must be npd_corr or npd_top, not '$level'" ;;
esac

netlist_of() {
  if [ -n "$2" ]; then
    [ -f "$2" ] && echo "$2"
    return
  fi
  for candidate in build/signoff/$1/layout/final.v build/$1/8_final.v; do
    if [ -f "$candidate" ]; then
      echo "$candidate"
      return
    fi
  done
}

corr_netlist=$(netlist_of npd_corr "$CORR_NETLIST")
[ -n "$corr_netlist" ] || fail "no npd_corr netlist (CORR_NETLIST, build/signoff/npd_corr/layout/final.v, build/npd_corr/8_final.v)"
top_netlist=
if [ "$level" = npd_top ]; then
  top_netlist=$(netlist_of npd_top "$TOP_NETLIST")
  [ -n "$top_netlist" ] || fail "no npd_top netlist (TOP_NETLIST, build/signoff/npd_top/layout/final.v, build/npd_top/8_final.v)"
fi

name=$level
[ -n "$stimulus" ] && name=$level-$(basename "$stimulus" .stim)
build=build/checks/scan/$name
mkdir -p "$build" || fail "no build folder $build"

# ----------------------------------------------------------------------------
# Stimulus: scan_en, test_mode and cut (the scan data pin of the Nth scan flop
# of the level's netlist tied low)
# ----------------------------------------------------------------------------
plusargs=
cut=0
if [ -n "$stimulus" ]; then
  [ -f "$stimulus" ] || fail "stimulus $stimulus is missing"
  while read -r key value extra; do
    case "$key" in
      ""|"#"*) continue ;;
    esac
    [ -n "$value" ] && [ -z "$extra" ] || fail "unparsed stimulus line: $key $value $extra"
    case "$key" in
      scan_en|test_mode) plusargs="$plusargs +$key=$value" ;;
      cut)               cut=$value ;;
      *)                 fail "unknown stimulus key: $key" ;;
    esac
  done < "$stimulus"
fi

edited=$corr_netlist
[ "$level" = npd_top ] && edited=$top_netlist
if [ "$cut" != 0 ]; then
  awk -v target="$cut" '
    /^ *sg13g2_sdf[a-z0-9_]* / { count++ }
    count == target && !done && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); done = 1 }
    { print }
    END { if (!done) exit 1 }' "$edited" > "$build/cut.v" || fail "no scan flop $cut in $edited"
  edited=$build/cut.v
fi
if [ "$level" = npd_top ]; then
  top_netlist=$edited
else
  corr_netlist=$edited
fi
netlists="$corr_netlist $top_netlist"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Yosys builds the cells from the kit's Liberty functions, so every flop
# updates as a nonblocking assignment and no bit is lost behind the tree.
TMPDIR=/tmp yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $build/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not read the kit's Liberty, see $build/cells.log"

models="$build/cells.v scripts/scan_shift_cells.v views/pll_122m88_model.sv"
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
             RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  models="$models $kit/sg13g2_sram/verilog/$macro.v"
done

# Physical cells without signal pins get empty modules
awk '$1 ~ /^sg13g2_(fill|decap)/ { print $1 }' $netlists | sort -u \
  | awk '{ printf "module %s;\nendmodule\n", $1 }' > "$build/physical.v"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
define=
[ "$level" = npd_top ] && define=+define+SCAN_TOP
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
  $define --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift_tb \
  $models "$build/physical.v" $netlists scripts/scan_shift_tb.sv > "$build/build.log" 2>&1 \
  || { grep -m 10 '%Error' "$build/build.log"; fail "verilator stopped, see $build/build.log"; }

# A 2-state simulator lets one of several drivers win, so a net that the
# netlist drives twice (a chain end beside a left-over tie, say) would shift
# cleanly here and short in the layout. Such nets are counted and fail.
multiple=$(for netlist in $netlists; do
  grep -F "%Warning-MULTIDRIVEN: $netlist:" "$build/build.log"
done | sed -n "s/.*\(Bit \[[0-9]*\] of \)\{0,1\}signal '\([^']*\)'.*/\2/p" | sort -u)

timeout 1800 "$build/obj/scan_shift_tb" $plusargs > "$build/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation ran past 1800 s, see $build/run.log"
[ $status -eq 0 ] || fail "the simulation ended with status $status, see $build/run.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
grep '^SCAN chain ' "$build/run.log"
summary=$(grep '^SCAN chains ' "$build/run.log")
[ -n "$summary" ] || fail "no summary from the simulation, see $build/run.log"
set -- $summary
failed=$5
flops=$7
longest=$9
measured=$(grep -c '^SCAN chain [0-9]* length ' "$build/run.log")

# Scan flops in the netlists, each partition counted four times at the top
scan_flops() { grep -c '^ *sg13g2_sdf[a-z0-9_]* ' "$1"; }
present=$(scan_flops "$corr_netlist")
[ "$level" = npd_top ] && present=$(( $(scan_flops "$top_netlist") + 4 * present ))
echo "SCAN $level: $flops of $present scan flops chained, netlists $netlists"

figure="$chains chains, lengths $(grep '^SCAN chain [0-9]* length ' "$build/run.log" | awk '{ printf "%s%s", sep, $5; sep = "/" }'), longest $longest of $max_chain"
if [ -n "$multiple" ]; then
  echo "SCAN FAIL: several drivers on $(echo $multiple | wc -w) nets of the netlists: $(echo $multiple | cut -c1-200) ($level)"
  exit 1
elif [ "$failed" != 0 ] || [ "$measured" != "$chains" ]; then
  echo "SCAN FAIL: $failed of $chains chains broken ($level)"
  exit 1
elif [ "$longest" -gt "$max_chain" ]; then
  echo "SCAN FAIL: $figure ($level)"
  exit 1
fi
echo "SCAN PASS: $figure ($level)"
