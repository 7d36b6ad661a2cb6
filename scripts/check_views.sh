#!/bin/sh
# ============================================================================
# check_views.sh : hand-off Liberty views against flat timing
# ============================================================================
#
# Usage: scripts/check_views.sh [CASE]
# Each Liberty view in the hand-off folder (VIEWS_DIR, build/handoff) is
# timed against its level's netlist and extraction at its corner with the
# delivered SDC's derates. No arc and no figure stated against a forwarded
# clock may be kinder than the netlist's by more than VIEWS_TOLERANCE
# (0.010 ns), every port that the netlist times needs one, and the view may
# hold no other arc. A CASE from tests/cases names one view and an edit.

cd "$(dirname "$0")/.." || exit 2

dir=${VIEWS_DIR:-build/handoff}
build=${VIEWS_REPORT_DIR:-build/checks/views}
seconds=${VIEWS_TIMEOUT:-1800}
jobs=${VIEWS_JOBS:-4}
tolerance=${VIEWS_TOLERANCE:-0.010}
case_file=$1
export VIEWS_DIR=$dir

fail() {
  echo "VIEWS FAIL: cannot run: $*"
  exit 1
}

mkdir -p "$build" || fail "no report folder $build"
rm -f "$build"/*.result "$build"/*.arcs "$build"/*.ports "$build"/*.log "$build"/case_*

views=
for level in npd_top npd_corr; do
  for mode in func shift; do
    for corner in slow typ fast; do
      views="$views $level/$mode/$corner"
    done
  done
done

# ----------------------------------------------------------------------------
# Bad-input cases
# ----------------------------------------------------------------------------
# The case file holds "view LEVEL MODE CORNER" and one edit:
#   remove PIN TIMING_TYPE   a copy of the view without that arc
#   regenerate ARCS          the view written afresh with the model's own
#                            check arcs (model) or the flat ones (flat)
#   unstate GROUP            a copy of the SDC without that group's figures
edited=
sdc=
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "case $case_file is missing"
  target=$(sed -n 's/^view //p' "$case_file" | head -1)
  set -- $target
  [ $# -eq 3 ] || fail "case $case_file names no view (view LEVEL MODE CORNER)"
  views="$1/$2/$3"
  level=$1 mode=$2 corner=$3
  original=$dir/$level/${level}_${mode}_$corner.lib
  [ -s "$original" ] || fail "missing or empty $original"
  removal=$(sed -n 's/^remove //p' "$case_file" | head -1)
  regeneration=$(sed -n 's/^regenerate //p' "$case_file" | head -1)
  unstated=$(sed -n 's/^unstate //p' "$case_file" | head -1)

  if [ -n "$regeneration" ]; then
    edited=$build/case_${level}_${mode}_$corner.lib
    HANDOFF_LEVEL=$level HANDOFF_MODE=$mode CORNER=$corner HANDOFF_ARCS=$regeneration HANDOFF_OUT=$edited \
      timeout "$seconds" sta -no_init -no_splash -exit flow/common/handoff_views.tcl > "$edited.log" 2>&1 \
      || fail "case $case_file: the view was not written: $(grep -m 1 -E 'FAIL|Error' "$edited.log")"
    echo "VIEWS case: $(basename "$edited") is $(basename "$original") written afresh with $regeneration check arcs"
  elif [ -n "$unstated" ]; then
    sdc=$build/case_${level}_${mode}_$corner.sdc
    awk -v group="$unstated" '
      /^set forwarded_timing \{/ { inside = 1 }
      inside && $1 == "{" group { removed++; next }
      inside && /^\}/ { inside = 0 }
      { print }
      END { print "removed " removed + 0 > "/dev/stderr" }
    ' "$dir/$level/${level}_${mode}_$corner.sdc" > "$sdc" 2> "$sdc.count" || fail "cannot edit the SDC"
    grep -q '^removed 1$' "$sdc.count" || fail "case $case_file: $(cat "$sdc.count") figures of $unstated, not 1"
    echo "VIEWS case: $(basename "$sdc") states no figures for $unstated"
  else
    set -- $removal
    [ $# -eq 2 ] || fail "case $case_file names no edit (remove, regenerate or unstate)"
    edited=$build/case_${level}_${mode}_$corner.lib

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
fi

# ----------------------------------------------------------------------------
# Both sides of one view, then the comparison
# ----------------------------------------------------------------------------
# Pessimism is the view's figure less the netlist's (the netlist's less the
# view's for an output's early arrival), so a negative figure is kinder.
check_view() {
  level=$1 mode=$2 corner=$3
  name=${level}_${mode}_$corner
  lib=${edited:-$dir/$level/$name.lib}
  common="VIEWS_LEVEL=$level VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_PORTS=$build/$name.ports VIEWS_SDC=$sdc"
  if ! env $common VIEWS_SIDE=netlist VIEWS_ARCS=$build/$name.netlist.arcs timeout "$seconds" \
       sta -no_init -no_splash -exit scripts/check_views.tcl > "$build/$name.netlist.log" 2>&1 \
       || [ ! -s "$build/$name.netlist.arcs" ]; then
    echo "cannot $name: netlist side failed: $(grep -m 1 -E 'cannot run|Error' "$build/$name.netlist.log")" \
      > "$build/$name.result"
    return
  fi
  if ! env $common VIEWS_SIDE=view VIEWS_LIB=$lib VIEWS_ARCS=$build/$name.view.arcs timeout "$seconds" \
       sta -no_init -no_splash -exit scripts/check_views.tcl > "$build/$name.view.log" 2>&1 \
       || [ ! -f "$build/$name.view.arcs" ]; then
    echo "cannot $name: view side failed: $(grep -m 1 -E 'cannot run|Error' "$build/$name.view.log")" \
      > "$build/$name.result"
    return
  fi

  awk -v view="$name" -v lib="$(basename "$lib")" -v tolerance="$tolerance" '
    FILENAME ~ /\.view\.arcs$/ && $1 == "arc" { seen[$2 " " $3 " " $4 " " $5] = $6 }
    FILENAME ~ /\.view\.arcs$/ && $1 == "figure" { stated[$2 " " $3 " " $4] = $5 }
    FILENAME ~ /\.netlist\.arcs$/ && $1 == "arc" { key = $2 " " $3 " " $4 " " $5; netlist[key] = $6; order[++count] = key }
    END {
      if (count == 0) {
        printf "cannot %s: the netlist side found no arc\n", view
        exit
      }
      worst = ""
      for (i = 1; i <= count; i++) {
        key = order[i]
        split(key, part, " ")
        group = part[1]
        sub(/\[[0-9]+\]$/, "", group)
        label = group " " part[2] " " part[3]
        if (key in seen) {
          value = seen[key]
          delete seen[key]
        } else if ((label in stated)) {
          value = stated[label]
          used[label] = 1
        } else {
          printf "ARC %s %-16s %-8s %-10s %-4s netlist %8.4f view  MISSING\n", view, part[1], part[2], part[3], part[4], netlist[key]
          missing++
          continue
        }
        pessimism = part[3] == "output_min" ? netlist[key] - value : value - netlist[key]
        verdict = pessimism < -tolerance ? "KINDER" : "ok"
        if (pessimism < -tolerance) kinder++
        printf "ARC %s %-16s %-8s %-10s %-4s netlist %8.4f view %8.4f pessimism %8.4f %s\n", view, part[1], part[2], part[3], part[4], netlist[key], value, pessimism, verdict
        if (!(label in arcs)) { groups[++group_count] = label; low[label] = pessimism; high[label] = pessimism }
        arcs[label]++
        if (pessimism < low[label]) low[label] = pessimism
        if (pessimism > high[label]) high[label] = pessimism
        if (worst == "" || pessimism < worst) { worst = pessimism; worst_key = key }
      }
      for (key in seen) {
        split(key, part, " ")
        printf "ARC %s %-16s %-8s %-10s %-4s netlist  MISSING view %8.4f\n", view, part[1], part[2], part[3], part[4], seen[key]
        extra++
      }
      for (i = 1; i <= group_count; i++) {
        label = groups[i]
        split(label, part, " ")
        printf "GROUP %s %-12s %-8s %-10s %4d arcs, pessimism min %8.4f max %8.4f ns%s\n", view, part[1], part[2], part[3], arcs[label], low[label], high[label], low[label] < -tolerance ? " KINDER" : ""
      }
      summary = sprintf("%d arcs, least pessimism %.4f ns at %s", count, worst, worst_key)
      if (missing + kinder + extra > 0) {
        printf "fail %s (%s): %d arcs kinder than the netlist by over %.3f ns, %d lacking in the view, %d only in the view; %s\n", view, lib, kinder, tolerance, missing, extra, summary
      } else {
        printf "pass %s (%s): %s\n", view, lib, summary
      }
    }
  ' "$build/$name.view.arcs" "$build/$name.netlist.arcs" > "$build/$name.result"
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
  grep -E '^GROUP|MISSING|KINDER$' "$result"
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
echo "VIEWS PASS: $checked views, $arcs arcs, none kinder than flat timing by over $tolerance ns"
