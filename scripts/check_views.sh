#!/bin/sh
# ============================================================================
# check_views.sh : hand-off Liberty views against their netlists
# ============================================================================
#
# Usage: scripts/check_views.sh [CASE]
# Each Liberty view in the hand-off folder (VIEWS_DIR, build/handoff) is
# timed against its level's netlist and extraction at its corner. Every arc
# is printed with both figures and must agree within 2% of its clock's
# period, and the view must hold every arc that the netlist has, and no
# other. A CASE from tests/cases names one view and an arc to remove from a
# copy of it.

cd "$(dirname "$0")/.." || exit 2

dir=${VIEWS_DIR:-build/handoff}
build=${VIEWS_REPORT_DIR:-build/checks/views}
seconds=${VIEWS_TIMEOUT:-1800}
jobs=${VIEWS_JOBS:-4}
case_file=$1
export VIEWS_DIR=$dir

fail() {
  echo "VIEWS FAIL: cannot run: $*"
  exit 1
}

mkdir -p "$build" || fail "no report folder $build"
rm -f "$build"/*.result "$build"/*.arcs "$build"/*.ports "$build"/*.log

views=
for level in npd_top npd_corr; do
  for mode in func shift; do
    for corner in slow typ fast; do
      views="$views $level/$mode/$corner"
    done
  done
done

# ----------------------------------------------------------------------------
# Bad-input case: one arc removed from a copy of a view
# ----------------------------------------------------------------------------
# The case file holds "view LEVEL MODE CORNER" and "remove PIN TIMING_TYPE".
edited=
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "case $case_file is missing"
  target=$(sed -n 's/^view //p' "$case_file" | head -1)
  removal=$(sed -n 's/^remove //p' "$case_file" | head -1)
  set -- $target
  [ $# -eq 3 ] || fail "case $case_file names no view (view LEVEL MODE CORNER)"
  views="$1/$2/$3"
  original=$dir/$1/${1}_$2_$3.lib
  edited=$build/case_${1}_$2_$3.lib
  [ -s "$original" ] || fail "missing or empty $original"
  set -- $removal
  [ $# -eq 2 ] || fail "case $case_file names no arc (remove PIN TIMING_TYPE)"

  # A timing group is dropped when it belongs to the pin and has the type
  awk -v pin="$1" -v type="$2" '
    /^ *(pin|bus) *\(/ { match($0, /"[^"]*"/); current = substr($0, RSTART + 1, RLENGTH - 2) }
    !held && /^ *timing *\( *\) *\{/ { held = 1; depth = 0; group = "" }
    held {
      group = group $0 "\n"
      depth += gsub(/\{/, "{") - gsub(/\}/, "}")
      if (depth == 0) {
        held = 0
        if (current == pin && group ~ ("timing_type : " type ";")) { removed++ } else { printf "%s", group }
      }
      next
    }
    { print }
    END { print "removed " removed + 0 > "/dev/stderr" }
  ' "$original" > "$edited" 2> "$edited.count" || fail "cannot edit $original"
  grep -q '^removed 1$' "$edited.count" || fail "case $case_file: $(cat "$edited.count") arcs of $1 $2, not 1"
  echo "VIEWS case: $(basename "$edited") is $(basename "$original") without the $2 arc of $1"
fi

# ----------------------------------------------------------------------------
# Both sides of one view, then the comparison
# ----------------------------------------------------------------------------
check_view() {
  level=$1 mode=$2 corner=$3
  name=${level}_${mode}_$corner
  lib=${edited:-$dir/$level/$name.lib}
  common="VIEWS_LEVEL=$level VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_PORTS=$build/$name.ports"
  if ! env $common VIEWS_SIDE=netlist VIEWS_ARCS=$build/$name.netlist.arcs timeout "$seconds" \
       sta -no_init -no_splash -exit scripts/check_views.tcl > "$build/$name.netlist.log" 2>&1; then
    echo "cannot $name: netlist side failed: $(grep -m 1 -E 'cannot run|Error' "$build/$name.netlist.log")" \
      > "$build/$name.result"
    return
  fi
  if ! env $common VIEWS_SIDE=view VIEWS_LIB=$lib VIEWS_ARCS=$build/$name.view.arcs timeout "$seconds" \
       sta -no_init -no_splash -exit scripts/check_views.tcl > "$build/$name.view.log" 2>&1; then
    echo "cannot $name: view side failed: $(grep -m 1 -E 'cannot run|Error' "$build/$name.view.log")" \
      > "$build/$name.result"
    return
  fi

  awk -v view="$name" -v lib="$(basename "$lib")" '
    FILENAME ~ /\.ports$/ && $1 == "clock" { period[$3] = $4 }
    FILENAME ~ /\.view\.arcs$/ && $1 == "arc" { seen[$2 " " $3 " " $4 " " $5] = $6 }
    FILENAME ~ /\.netlist\.arcs$/ && $1 == "arc" { key = $2 " " $3 " " $4 " " $5; netlist[key] = $6; order[++count] = key }
    FILENAME ~ /\.netlist\.arcs$/ && $1 == "inner" {
      printf "note %s: %d ports are timed to %s, which starts inside the level, so no view arc can hold them\n", view, $3, $2
    }
    END {
      worst = -1
      for (i = 1; i <= count; i++) {
        key = order[i]
        split(key, part, " ")
        limit = 0.02 * period[part[2]]
        if (!(key in seen)) {
          printf "ARC %s %-16s %-8s %-6s %-4s netlist %8.4f view  MISSING\n", view, part[1], part[2], part[3], part[4], netlist[key]
          missing++
          continue
        }
        difference = seen[key] - netlist[key]
        size = difference < 0 ? -difference : difference
        verdict = size > limit ? "OVER" : "ok"
        if (size > limit) over++
        printf "ARC %s %-16s %-8s %-6s %-4s netlist %8.4f view %8.4f diff %7.4f limit %.4f %s\n", view, part[1], part[2], part[3], part[4], netlist[key], seen[key], difference, limit, verdict
        if (size / limit > worst) { worst = size / limit; worst_key = key; worst_size = size; worst_limit = limit }
        delete seen[key]
      }
      for (key in seen) {
        split(key, part, " ")
        printf "ARC %s %-16s %-8s %-6s %-4s netlist  MISSING view %8.4f\n", view, part[1], part[2], part[3], part[4], seen[key]
        extra++
      }
      if (count == 0) {
        printf "cannot %s: the netlist side found no arc\n", view
        exit
      }
      summary = sprintf("%d arcs, largest difference %.4f ns of %.4f at %s", count, worst_size, worst_limit, worst_key)
      if (missing + over + extra > 0) {
        printf "fail %s (%s): %d arcs over the limit, %d lacking in the view, %d only in the view; %s\n", view, lib, over, missing, extra, summary
      } else {
        printf "pass %s (%s): %s\n", view, lib, summary
      }
    }
  ' "$build/$name.ports" "$build/$name.view.arcs" "$build/$name.netlist.arcs" > "$build/$name.result"
}

# Four sessions at a time, the top's long ones first
running=0
for view in $views; do
  check_view $(echo "$view" | tr / ' ') &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait
    running=0
  fi
done
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
status=0
reasons=
checked=0
arcs=0
for view in $views; do
  name=$(echo "$view" | tr / _)
  result=$build/$name.result
  if [ ! -s "$result" ]; then
    reasons="$reasons $name: no result;"
    continue
  fi
  grep -E '^(ARC|note)' "$result"
  verdict=$(grep -E '^(pass|fail|cannot) ' "$result" | tail -1)
  echo "VIEW $verdict"
  case "$verdict" in
    pass*)
      checked=$((checked + 1))
      arcs=$((arcs + $(echo "$verdict" | sed 's/.*): \([0-9]*\) arcs.*/\1/')))
      ;;
    *)
      reasons="$reasons ${verdict#* };"
      ;;
  esac
done

if [ -n "$reasons" ]; then
  echo "VIEWS FAIL:$reasons"
  exit 1
fi
echo "VIEWS PASS: $checked views, $arcs arcs within 2% of their clock's period"
