#!/bin/sh
# ============================================================================
# flat_timing.sh : flat timing of both levels in every mode and corner
# ============================================================================
#
# Usage: scripts/flat_timing.sh [EXTRA_SDC]
# Inputs as in scripts/flat_timing_load.tcl (FLAT_* variables). Setup is
# judged at the slow corner and hold at both. The PLL control pins get their
# own verdict line, and so do the tone and report ports timed from fe_clk and
# ctl_clk at both corners. FLAT_ALLOW_UNANNOTATED drivers may lack parasitics
# (0). FLAT_JOBS sessions run at once (4).

cd "$(dirname "$0")/.." || exit 2

build=${FLAT_REPORT_DIR:-build/checks/flat}
allowed=${FLAT_ALLOW_UNANNOTATED:-0}
seconds=${FLAT_TIMEOUT:-3600}
export FLAT_REPORT_DIR=$build
[ -n "$1" ] && export FLAT_EXTRA_SDC=$1

fail() {
  echo "FLAT TIMING FAIL: cannot run: $*"
  echo "PLL PINS FAIL: cannot run: $*"
  echo "FORWARDED CLOCKS FAIL: cannot run: $*"
  exit 1
}

mkdir -p "$build" || fail "no build folder $build"
[ -z "$1" ] || [ -f "$1" ] || fail "extra constraints $1 are missing"

# One sta session for each mode and corner
export FLAT_SECONDS=$seconds
printf '%s\n' "func slow" "func fast" "shift slow" "shift fast" |
  xargs -P "${FLAT_JOBS:-4}" -L 1 sh -c 'FLAT_MODE=$1 FLAT_CORNER=$2 timeout "$FLAT_SECONDS" \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$FLAT_REPORT_DIR/$1_$2.log" 2>&1' session

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
flat_fail=
pll_fail=
reason=
worst_setup= worst_tns= worst_hold= worst_pll_setup= worst_pll_hold=

negative() { awk -v value="$1" 'BEGIN { exit !(value < 0) }'; }
field() { echo "$1" | awk -v key="$2" '{ for (i = 1; i < NF; i++) if ($i == key) { print $(i + 1); exit } }'; }
lowest() { awk -v a="$1" -v b="$2" 'BEGIN { print (a == "" || b + 0 < a + 0) ? b : a }'; }
printf '%-6s %-5s %10s %12s %10s %12s %12s %10s %10s\n' \
  mode corner setup_wns setup_tns hold_wns hold_tns unannotated pll_setup pll_hold
for mode in func shift; do
  for corner in slow fast; do
    log=$build/${mode}_$corner.log
    result=$(grep '^FLAT result ' "$log")
    pll=$(grep '^PLL_PINS result ' "$log")
    if [ -z "$result" ] || [ -z "$pll" ] || grep -q -E '^Error|cannot run' "$log"; then
      why=$(grep -m 1 -E '^Error|cannot run' "$log")
      reason="$reason $mode/$corner: ${why:-no result, see $log};"
      continue
    fi
    setup_wns=$(field "$result" setup_wns)
    setup_tns=$(field "$result" setup_tns)
    hold_wns=$(field "$result" hold_wns)
    hold_tns=$(field "$result" hold_tns)
    unannotated=$(field "$result" unannotated)
    pll_setup=$(field "$pll" setup)
    pll_hold=$(field "$pll" hold)
    printf '%-6s %-5s %10s %12s %10s %12s %12s %10s %10s\n' \
      $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $pll_setup $pll_hold
    grep '^FLAT worst ' "$log"

    if [ "$unannotated" -gt "$allowed" ]; then
      flat_fail="$flat_fail $mode/$corner $unannotated drivers without parasitics;"
    fi
    if [ $corner = slow ]; then
      worst_setup=$(lowest "$worst_setup" "$setup_wns")
      worst_tns=$(lowest "$worst_tns" "$setup_tns")
      worst_pll_setup=$(lowest "$worst_pll_setup" "$pll_setup")
      negative "$setup_wns" && flat_fail="$flat_fail $mode/$corner setup $setup_wns ns;"
      negative "$pll_setup" && pll_fail="$pll_fail $mode/$corner setup $pll_setup ns;"
    fi
    worst_hold=$(lowest "$worst_hold" "$hold_wns")
    worst_pll_hold=$(lowest "$worst_pll_hold" "$pll_hold")
    negative "$hold_wns" && flat_fail="$flat_fail $mode/$corner hold $hold_wns ns;"
    negative "$pll_hold" && pll_fail="$pll_fail $mode/$corner hold $pll_hold ns;"
  done
done
for kind in setup hold; do
  grep -h "^PLL_PINS pin .* $kind slack " "$build"/*.log 2>/dev/null | sort -k8 -g | head -1 | cut -d' ' -f3-
done

# LOCK wires, bounded like a crossing
worst_lock=
for mode in func shift; do
  for corner in slow fast; do
    for pin in u_reset_ctl.u_lock_main_sync.sampled_reg/D u_reset_ctl.u_lock_ref_sync.sampled_reg/D; do
      result=$(grep "^PLL_PINS lock $mode $corner $pin " "$build/${mode}_$corner.log")
      if [ -z "$result" ]; then
        reason="$reason $mode/$corner: no LOCK path to $pin;"
        continue
      fi
      echo "$result" | cut -d' ' -f3-
      slack=$(field "$result" slack)
      worst_lock=$(lowest "$worst_lock" "$slack")
      negative "$slack" && pll_fail="$pll_fail $mode/$corner LOCK to $pin $slack ns;"
    done
  done
done

grep -h '^PLL_PINS lock path func ' "$build/func_slow.log" "$build/func_fast.log" | cut -d' ' -f4-

# Six forwarded-clock relations at both corners
forwarded_fail=
forwarded_figure=
for name in tone_setup tone_hold report_setup report_hold ready_setup ready_hold; do
  worst=
  for corner in slow fast; do
    log=$build/func_$corner.log
    result=$(grep "^FORWARDED result func $corner $name " "$log")
    if [ -z "$result" ]; then
      reason="$reason func/$corner: no $name result, see $log;"
      continue
    fi
    echo "$result" | cut -d' ' -f4-
    slack=$(field "$result" $name)
    worst=$(lowest "$worst" "$slack")
    negative "$slack" && forwarded_fail="$forwarded_fail $name $slack ns at $corner;"
  done
  forwarded_figure="$forwarded_figure $name $worst,"
done
conditions=$(grep -h -m 1 '^FORWARDED conditions ' "$build/func_slow.log" | cut -d' ' -f5-)

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
[ -z "$reason" ] || fail "$reason"

flat_figure="setup WNS $worst_setup ns, TNS $worst_tns ns at slow, worst hold $worst_hold ns"
pll_figure="setup $worst_pll_setup ns at slow, hold $worst_pll_hold ns, against 1.5 and 0.8 ns at REF_CLK, LOCK wires $worst_lock ns inside their bound"

status=0
if [ -n "$flat_fail" ]; then
  echo "FLAT TIMING FAIL:$flat_fail ($flat_figure)"
  status=1
else
  echo "FLAT TIMING PASS: $flat_figure (func and shift)"
fi
if [ -n "$pll_fail" ]; then
  echo "PLL PINS FAIL:$pll_fail ($pll_figure)"
  status=1
else
  echo "PLL PINS PASS: $pll_figure"
fi
forwarded_figure="worst of slow and fast in ns:${forwarded_figure%,}; $conditions"
if [ -n "$forwarded_fail" ]; then
  echo "FORWARDED CLOCKS FAIL:$forwarded_fail ($forwarded_figure)"
  status=1
else
  echo "FORWARDED CLOCKS PASS: $forwarded_figure"
fi
exit $status
