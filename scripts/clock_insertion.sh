#!/bin/sh
# ============================================================================
# clock_insertion.sh : main clock insertion and skew on the flat design
# ============================================================================
#
# Usage: scripts/clock_insertion.sh [EXTRA_SDC]
# Inputs as in scripts/flat_timing_load.tcl (FLAT_* variables).

cd "$(dirname "$0")/.." || exit 2

build=${FLAT_REPORT_DIR:-build/checks/flat}
log=$build/clock_insertion.log
[ -n "$1" ] && export FLAT_EXTRA_SDC=$1

fail() {
  echo "CLOCK INSERTION FAIL: cannot run: $*"
  exit 1
}

mkdir -p "$build" || fail "no build folder $build"
[ -z "$1" ] || [ -f "$1" ] || fail "extra constraints $1 are missing"

timeout "${FLAT_TIMEOUT:-3600}" sta -no_init -no_splash -exit scripts/clock_insertion.tcl > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "sta ran past ${FLAT_TIMEOUT:-3600} s, see $log"

grep '^INSERTION ' "$log"
error=$(grep -m 1 -E '^Error|cannot run' "$log")
[ -z "$error" ] || fail "$error, see $log"
verdict=$(grep -E '^CLOCK INSERTION (PASS|FAIL)' "$log")
[ -n "$verdict" ] || fail "no verdict from sta (status $status), see $log"
echo "$verdict"
case "$verdict" in
  "CLOCK INSERTION PASS"*) exit 0 ;;
  *)                       exit 1 ;;
esac
