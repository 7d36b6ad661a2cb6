#!/bin/sh
# ============================================================================
# clock_insertion.sh : main clock insertion and skew on the flat design
# ============================================================================
#
# Usage: scripts/clock_insertion.sh [EXTRA_SDC]
# Inputs as in scripts/flat_timing_load.tcl (FLAT_* variables). One sta
# session for each corner of CLOCK_CORNERS (slow fast typ), FLAT_JOBS at once.

cd "$(dirname "$0")/.." || exit 2

build=${FLAT_REPORT_DIR:-build/checks/flat}
[ -n "$1" ] && export FLAT_EXTRA_SDC=$1

fail() {
  echo "CLOCK INSERTION FAIL: cannot run: $*"
  exit 1
}

mkdir -p "$build" || fail "no build folder $build"
[ -z "$1" ] || [ -f "$1" ] || fail "extra constraints $1 are missing"

corners=${CLOCK_CORNERS:-slow fast typ}
export FLAT_SECONDS=${FLAT_TIMEOUT:-3600}
export FLAT_REPORT_DIR=$build
printf '%s\n' $corners |
  xargs -P "${FLAT_JOBS:-2}" -L 1 sh -c 'FLAT_CORNER=$1 timeout "$FLAT_SECONDS" \
    sta -no_init -no_splash -exit scripts/clock_insertion.tcl > "$FLAT_REPORT_DIR/clock_insertion_$1.log" 2>&1
    echo $? > "$FLAT_REPORT_DIR/clock_insertion_$1.status"' session

# ----------------------------------------------------------------------------
# Verdicts by corner
# ----------------------------------------------------------------------------
reason=
faults=
figures=
first=${corners%% *}
for corner in $corners; do
  log=$build/clock_insertion_$corner.log
  status=$(cat "$build/clock_insertion_$corner.status" 2>/dev/null)
  if [ "$status" = 124 ]; then
    reason="$reason $corner: sta ran past $FLAT_SECONDS s, see $log;"
    continue
  fi
  grep '^INSERTION ' "$log" | grep -v -E '^INSERTION (delay cell |derated \S+ method)'
  [ "$corner" = "$first" ] && grep -E '^INSERTION (delay cell |derated \S+ method)' "$log"
  error=$(grep -m 1 -E '^Error|cannot run' "$log")
  if [ -n "$error" ]; then
    reason="$reason $corner: $error, see $log;"
    continue
  fi
  verdict=$(grep -E '^CLOCK INSERTION (PASS|FAIL)' "$log")
  if [ -z "$verdict" ]; then
    reason="$reason $corner: no verdict from sta (status $status), see $log;"
    continue
  fi
  case "$verdict" in
    "CLOCK INSERTION PASS: "*) figures="$figures ${verdict#CLOCK INSERTION PASS: };" ;;
    *)                         faults="$faults ${verdict#CLOCK INSERTION FAIL: };" ;;
  esac
done

[ -z "$reason" ] || fail "$reason"
if [ -n "$faults" ]; then
  echo "CLOCK INSERTION FAIL:$faults$figures"
  exit 1
fi
echo "CLOCK INSERTION PASS:$figures"
