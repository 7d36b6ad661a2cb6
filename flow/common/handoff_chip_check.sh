#!/bin/sh
# ============================================================================
# handoff_chip_check.sh : chip-level port SDCs read back in a wrapper
# ============================================================================
#
# Usage: flow/common/handoff_chip_check.sh [CASE]
# Each npd_top_chip_CORNER.sdc of the hand-off folder (CHIP_DIR,
# build/handoff) is read unchanged with the functional Liberty view of its
# corner around tests/cases/handoff_chip_wrapper.v. Every tone and report
# pin must be timed for setup and hold against its forwarded clock with a
# positive slack in the wrapper, and no window may be kinder than flat
# timing of the delivered netlists and extractions by over CHIP_TOLERANCE
# (0.002 ns). A CASE from tests/cases names one corner and one edit.

cd "$(dirname "$0")/../.." || exit 2

dir=${CHIP_DIR:-build/handoff}
build=${CHIP_REPORT_DIR:-build/checks/chip}
seconds=${CHIP_TIMEOUT:-1800}
export CHIP_DIR=$dir CHIP_TOLERANCE=${CHIP_TOLERANCE:-0.002}
case_file=$1
corners="slow typ fast"

fail() {
  echo "CHIP CONSTRAINTS FAIL: cannot run: $*"
  exit 1
}

mkdir -p "$build" || fail "no report folder $build"
rm -f "$build"/*.log "$build"/*.arcs "$build"/*.ports "$build"/*.rpt "$build"/case_*

# ----------------------------------------------------------------------------
# Bad-input cases
# ----------------------------------------------------------------------------
# The case file holds "corner CORNER" and one edit:
#   kinder GROUP NS   a copy of the SDC with GROUP's -max figure NS lower
#   drop GROUP        a copy of the SDC without GROUP's lines
#   chip COMMAND      a chip-side command after the SDC is read
edited=
extra=
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "case $case_file is missing"
  corners=$(sed -n 's/^corner //p' "$case_file" | head -1)
  [ -n "$corners" ] || fail "case $case_file names no corner"
  original=$dir/npd_top/npd_top_chip_$corners.sdc
  [ -s "$original" ] || fail "missing or empty $original"
  kinder=$(sed -n 's/^kinder //p' "$case_file" | head -1)
  dropped=$(sed -n 's/^drop //p' "$case_file" | head -1)
  extra=$(sed -n 's/^chip //p' "$case_file" | head -1)

  if [ -n "$kinder" ] || [ -n "$dropped" ]; then
    edited=$build/case_npd_top_chip_$corners.sdc
    set -- $kinder
    awk -v group="${1:-$dropped}" -v step="${2:-0}" -v drop="$dropped" '
      index($0, "$npd_instance/" group "\"") || index($0, "$npd_instance/" group "\\[") {
        if (drop != "") { edits++; next }
        if ($4 == "-max") { $5 = sprintf("%.3f", $5 - step); edits++ }
      }
      { print }
      END { print "edited " edits + 0 > "/dev/stderr" }
    ' "$original" > "$edited" 2> "$edited.count" || fail "cannot edit $original"
    if [ -n "$dropped" ]; then
      grep -q '^edited [1-9]' "$edited.count" || fail "case $case_file: no line of $dropped"
      echo "CHIP case: $(basename "$edited") is $(basename "$original") without $dropped"
    else
      grep -q '^edited 1$' "$edited.count" || fail "case $case_file: $(cat "$edited.count") -max lines of $1, not 1"
      echo "CHIP case: $(basename "$edited") is $(basename "$original") with the -max figure of $1 lower by $2 ns"
    fi
  elif [ -n "$extra" ]; then
    echo "CHIP case: $(basename "$original") with the chip-side command: $extra"
  else
    fail "case $case_file names no edit (kinder, drop or chip)"
  fi
fi

# ----------------------------------------------------------------------------
# Flat figures and the chip session, one corner each
# ----------------------------------------------------------------------------
check_corner() {
  corner=$1
  arcs=$build/npd_top_func_$corner.netlist.arcs
  if ! env VIEWS_SIDE=netlist VIEWS_LEVEL=npd_top VIEWS_MODE=func VIEWS_CORNER=$corner VIEWS_DIR=$dir \
       VIEWS_ARCS=$arcs VIEWS_PORTS=$build/npd_top_func_$corner.ports timeout "$seconds" \
       sta -no_init -no_splash -exit scripts/check_views.tcl > "$build/netlist_$corner.log" 2>&1 \
       || [ ! -s "$arcs" ]; then
    echo "CHIP result $corner cannot: flat side: $(grep -m 1 -E 'cannot run|Error' "$build/netlist_$corner.log")" \
      > "$build/chip_$corner.log"
    return
  fi
  env CHIP_CORNER=$corner CHIP_FLAT_ARCS=$arcs CHIP_REPORT=$build/chip_$corner.rpt \
    CHIP_SDC=${edited:-$dir/npd_top/npd_top_chip_$corner.sdc} CHIP_EXTRA="$extra" timeout "$seconds" \
    sta -no_init -no_splash -exit flow/common/handoff_chip_check.tcl > "$build/chip_$corner.log" 2>&1
}

for corner in $corners; do
  check_corner $corner &
done
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
reasons=
relations=0
for corner in $corners; do
  log=$build/chip_$corner.log
  grep -E '^CHIP relation .*(KINDER|NEGATIVE)' "$log" | cut -d' ' -f3-
  result=$(grep '^CHIP result ' "$log" | tail -1)
  if [ -z "$result" ]; then
    why=$(grep -m 1 -E 'cannot run|Error' "$log")
    reasons="$reasons $corner: ${why:-no result, see $log};"
    continue
  fi
  echo "$result" | cut -d' ' -f3-
  case "$result" in
    "CHIP result $corner pass "*)
      relations=$((relations + $(echo "$result" | awk '{ print $5 }')))
      ;;
    *)
      reasons="$reasons $(echo "$result" | cut -d' ' -f3-);"
      ;;
  esac
done

if [ -n "$reasons" ]; then
  echo "CHIP CONSTRAINTS FAIL:$reasons"
  exit 1
fi
echo "CHIP CONSTRAINTS PASS: $(echo $corners | wc -w) corners, $relations relations timed at the pins with positive slack, none kinder than flat timing by over $CHIP_TOLERANCE ns"
