#!/bin/sh
# ============================================================================
# analog_pair.sh : analog supply pair check on the routed top database
# ============================================================================
#
# Usage: scripts/analog_pair.sh [DATABASE.odb | CASE.tcl]
# The default database is build/npd_top/8_final.odb (ANALOG_ODB). A case file
# from tests/cases is first built into a small database of its own.

cd "$(dirname "$0")/.." || exit 2

build=build/checks/analog
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

fail() {
  echo "ANALOG PAIR FAIL: cannot run: $*"
  exit 1
}

mkdir -p "$build" || fail "no build folder $build"

case "$1" in
  *.tcl)
    [ -f "$1" ] || fail "case $1 is missing"
    name=$(basename "$1" .tcl)
    export ANALOG_CASE=$1 ANALOG_CASE_ODB=$build/$name.odb
    rm -f "$ANALOG_CASE_ODB"
    timeout 300 openroad -no_init -exit -threads 4 scripts/analog_pair_case.tcl > "$build/$name.build.log" 2>&1
    [ -f "$ANALOG_CASE_ODB" ] || fail "case $1 did not build, see $build/$name.build.log"
    export ANALOG_ODB=$ANALOG_CASE_ODB
    ;;
  "")
    name=npd_top
    ;;
  *)
    name=$(basename "$1" .odb)
    export ANALOG_ODB=$1
    ;;
esac

log=$build/$name.log
timeout 600 openroad -no_init -exit -threads 4 scripts/analog_pair.tcl > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "openroad ran past 600 s, see $log"

grep -E '^ANALOG (net|segment)' "$log"
verdict=$(grep -E '^ANALOG PAIR (PASS|FAIL)' "$log")
error=$(grep -m 1 -E '^Error|^\[ERROR' "$log")
[ -z "$error" ] || fail "$error, see $log"
[ -n "$verdict" ] || fail "no verdict from openroad (status $status), see $log"
echo "$verdict"
case "$verdict" in
  "ANALOG PAIR PASS"*) exit 0 ;;
  *)                   exit 1 ;;
esac
