#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous integration checks behind make ci
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Runs one step, logs it and counts the result
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s): $(tail -n 1 "$log")"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/   | /'
  fi
}

# ----------------------------------------------------------------------------
# Partition flow through placement, in the background
# ----------------------------------------------------------------------------
# It takes longest, so it starts first and the sign-off runs share the machine
# with it. Each tool keeps to four threads.
echo "== flow: make ci-corr (background)"
flow_start=$SECONDS
make ci-corr >"$out/flow-corr.log" 2>&1 &
flow_pid=$!

# ----------------------------------------------------------------------------
# Sources, bench, mutants and coverage at both levels
# ----------------------------------------------------------------------------
# The two levels run side by side, each its three sign-off runs
# in turn, since the mutants alone take about ten minutes a level.
background() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$out/$name.log" 2>&1
  echo "$? $((SECONDS - start))" >"$out/$name.status"
}

collect() {
  local name=$1
  local status=""
  local seconds=""
  [ -f "$out/$name.status" ] && read -r status seconds <"$out/$name.status"
  echo "== $name"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "   pass ($seconds s): $(tail -n 1 "$out/$name.log")"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL (status ${status:-none}), last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" 2>/dev/null | sed 's/^/   | /'
  fi
}

level_pids=()
for level in npd_corr npd_top; do
  rm -f "$out/$level"-*.status "$out"/bench-checkers.status "$out"/delay_*.status "$out"/mutant_*.status
  (
    background "$level-function" signoff run "signoff/$level.toml" --only lock,design,bench --out "$out/$level-function"
    background "$level-mutants" signoff run "signoff/$level.toml" --only mutants --out "$out/$level-mutants"
    background "$level-coverage" signoff run "signoff/$level.toml" --only coverage --out "$out/$level-coverage"
  ) &
  level_pids+=($!)
done

# The bench's own runs with the latency and lane checkers, which the
# sign-off bench leaves out, and each checker seen to fail once on a copy of
# the RTL with one stage added or with a surviving mutant written in
(
  background bench-checkers bash tb/run.sh
  for patch in tests/cases/delay_*.patch tests/cases/mutant_*.patch; do
    name=$(basename "$patch" .patch)
    background "$name" bash tests/cases/checker_case.sh "$patch" "build/checker/$name"
  done
) &
level_pids+=($!)

wait "${level_pids[@]}"
for level in npd_corr npd_top; do
  for run in function mutants coverage; do
    collect "$level-$run"
  done
done
collect bench-checkers
for patch in tests/cases/delay_*.patch tests/cases/mutant_*.patch; do
  collect "$(basename "$patch" .patch)"
done

# ----------------------------------------------------------------------------
# Constraints on the placed partition and the synthesized top
# ----------------------------------------------------------------------------
if wait "$flow_pid"; then
  passed=$((passed + 1))
  echo "   flow pass ($((SECONDS - flow_start)) s)"
else
  failed=$((failed + 1))
  failures+=("flow-corr")
  echo "   flow FAIL, last lines of $out/flow-corr.log:"
  tail -n 15 "$out/flow-corr.log" | sed 's/^/   | /'
fi

step npd_corr-early signoff run signoff/npd_corr.toml --early build/npd_corr/5_place.odb --out "$out/npd_corr-early"
# The top reads the partition through its views. In CI they come from the
# placed partition, since routing it would take most of the time budget.
# They go to a folder of their own, so that a shared build folder never
# takes them for the final partition's views.
step npd_corr-views make LEVEL=npd_corr placed-views
step npd_top-synth make LEVEL=npd_top synth CORR_VIEWS=build/npd_corr/placed-views
step npd_top-early signoff run signoff/npd_top.toml -D corr_views=build/npd_corr/placed-views \
  --early build/npd_top/1_synth.v --out "$out/npd_top-early"

# ----------------------------------------------------------------------------
# Floorplan and scan plan
# ----------------------------------------------------------------------------
step npd_corr-floorplan env LEVEL=npd_corr openroad -no_init -exit scripts/check_floorplan.tcl

# The check must also fail on a partition whose coherent SRAM is flipped
step floorplan-bad-input env LEVEL=npd_corr CHECK_INPUT=tests/cases/floorplan_misoriented.def \
  CHECK_ONLY=macros CHECK_EXPECT_FAIL=macros openroad -no_init -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Own checks that need only the sources
# ----------------------------------------------------------------------------
step xprop bash scripts/xprop/run.sh
step own-check-cases bash scripts/xcheck_cases.sh tests/cases/xprop_* tests/cases/analog_pair_*
step model-cases python3 model/gen_cases.py --check

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if ((failed > 0)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
