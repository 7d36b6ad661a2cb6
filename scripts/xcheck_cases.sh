#!/bin/sh
# ============================================================================
# xcheck_cases.sh : the project checks run on their test cases
# ============================================================================
#
# Usage: scripts/xcheck_cases.sh [CASE ...]
# Each case under tests/cases names the outcome it must show on an
# "# expect: REGEX" line. A case passes when the check's output matches it
# and the check's exit status agrees (zero only where PASS is expected).

cd "$(dirname "$0")/.." || exit 2

[ $# -gt 0 ] || set -- tests/cases/xprop_* tests/cases/scan_shift_* tests/cases/flat_timing_* \
  tests/cases/clock_insertion_* tests/cases/analog_pair_* tests/cases/floorplan_*.tcl

build=${CASES_BUILD_DIR:-build/checks/cases}
mkdir -p "$build" || { echo "CASES FAIL: cannot run: no build folder $build"; exit 1; }

# Flat timing and clock insertion cases keep their reports in folders of
# their own, so that the checks' own reports in build/checks/flat stand.

total=0
failed=0
for case_file in "$@"; do
  [ -f "$case_file" ] || continue
  name=$(basename "$case_file")
  total=$((total + 1))
  expect=$(sed -n 's/^# expect: //p' "$case_file" | head -1)
  case "$name" in
    xprop_*)           command="scripts/xprop/run.sh $case_file" ;;
    scan_shift_*)      command="scripts/scan_shift.sh npd_corr $case_file" ;;
    flat_timing_*)     command="env FLAT_REPORT_DIR=$build/$name.reports scripts/flat_timing.sh $case_file" ;;
    clock_insertion_*) command="env FLAT_REPORT_DIR=$build/$name.reports scripts/clock_insertion.sh $case_file" ;;
    analog_pair_*)     command="scripts/analog_pair.sh $case_file" ;;
    check_views_*)     command="scripts/check_views.sh $case_file" ;;
    floorplan_*.tcl)   command="env LEVEL=npd_top CHECK_INPUT=build/npd_top/8_final.odb CHECK_EDIT=$case_file"
                       command="$command CHECK_ONLY=keepout openroad -threads 4 -no_init -exit scripts/check_floorplan.tcl" ;;
    *)                 command= ;;
  esac
  if [ -z "$expect" ] || [ -z "$command" ]; then
    echo "CASE $name: no check or no expect line"
    failed=$((failed + 1))
    continue
  fi

  $command > "$build/$name.log" 2>&1
  status=$?
  verdict=$(grep -E '(PASS|FAIL):|^floorplan check ' "$build/$name.log" | tail -2 | tr '\n' ' ')
  case "$expect" in
    *PASS*) agrees=$([ $status -eq 0 ] && echo yes) ;;
    *)      agrees=$([ $status -ne 0 ] && echo yes) ;;
  esac
  if [ "$agrees" = yes ] && grep -q -E "$expect" "$build/$name.log"; then
    printf '%s\n' "CASE $name: as expected: $verdict"
  else
    printf '%s\n' "CASE $name: NOT as expected (status $status, wanted /$expect/): $verdict"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ] || [ $total -eq 0 ]; then
  echo "CASES FAIL: $failed of $total cases did not show their expected outcome"
  exit 1
fi
echo "CASES PASS: $total of $total cases showed their expected outcome"
