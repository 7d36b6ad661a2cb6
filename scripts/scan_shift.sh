#!/bin/sh
# ============================================================================
# scan_shift.sh : scan flush through the chains of a final netlist
# ============================================================================
#
# Usage: scripts/scan_shift.sh npd_corr|npd_top [STIMULUS]
# Netlists: CORR_NETLIST and TOP_NETLIST, else sign-off's final netlist of
# the level, else the flow's 8_final.v. The chain count and the longest
# chain allowed come from the plan table of scripts/check_floorplan.tcl.

cd "$(dirname "$0")/.." || exit 2

level=$1
stimulus=$2
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "SCAN FAIL: cannot run: $*"
  exit 1
}

case "$level" in
  npd_corr|npd_top) ;;
  *)                fail "level must be npd_corr or npd_top, not '$level'" ;;
esac
plan_figure() {
  sed -n "s/^ *$level,$1 *\([0-9][0-9]*\) *\$/\1/p" scripts/check_floorplan.tcl
}
chains=$(plan_figure chains)
max_chain=$(plan_figure chain_limit)
[ -n "$chains" ] && [ -n "$max_chain" ] || fail "no $level chains or chain_limit in the plan table of scripts/check_floorplan.tcl"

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
build=${SCAN_BUILD_DIR:-build/checks/scan}/$name
mkdir -p "$build" || fail "no build folder $build"

# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
# scan_en and test_mode set the ports. Edits of the level's netlist: cut N
# ties the scan data pin of its Nth scan flop low, unstitch N takes the first
# scan flop from the Nth on out of its chain and joins its neighbours, and
# spare N renames the Nth scan flop to spare_N with its data left on.
plusargs=
cut=0
unstitch=0
spare=0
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
      unstitch)          unstitch=$value ;;
      spare)             spare=$value ;;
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
if [ "$unstitch" != 0 ]; then
  # First pass: scan data and output nets of every scan flop. Second pass:
  # the flop fed by the chosen one's output takes the chosen one's scan input.
  awk -v target="$unstitch" '
    function pin(text, name,   start, rest) {
      start = index(text, "." name "(")
      if (!start) return ""
      rest = substr(text, start + length(name) + 2)
      rest = substr(rest, 1, index(rest, ")") - 1)
      gsub(/^ +| +$/, "", rest)
      return rest
    }
    NR == FNR {
      if ($0 ~ /^ *sg13g2_sdf[a-z0-9_]* /) { count++; text = ""; open = 1 }
      if (open) {
        text = text $0
        if ($0 ~ /;/) {
          open = 0
          output[count] = pin(text, "Q")
          scan_in[count] = pin(text, "SCD")
          feeds[scan_in[count]]++
        }
      }
      next
    }
    FNR == 1 {
      for (flop = target; flop <= count && !chosen; flop++)
        if (feeds[output[flop]] == 1) chosen = flop
      if (!chosen) exit 1
    }
    !done && /\.SCD\(/ && pin($0, "SCD") == output[chosen] {
      start = index($0, ".SCD(")
      rest = substr($0, start)
      $0 = substr($0, 1, start - 1) ".SCD(" scan_in[chosen] " )" substr(rest, index(rest, ")") + 1)
      done = 1
    }
    { print }
    END { if (!done) exit 1 }' "$edited" "$edited" > "$build/unstitched.v" \
    || fail "no scan flop from the ${unstitch}th on feeds exactly one other in $edited"
  edited=$build/unstitched.v
fi
if [ "$spare" != 0 ]; then
  awk -v target="$spare" '
    /^ *sg13g2_sdf[a-z0-9_]* / { count++ }
    count == target && !done { $2 = "spare_" target; $0 = " " $0; done = 1 }
    { print }
    END { if (!done) exit 1 }' "$edited" > "$build/spare.v" || fail "no scan flop $spare in $edited"
  edited=$build/spare.v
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
define=+define+SCAN_CHAINS=$chains
[ "$level" = npd_top ] && define="$define +define+SCAN_TOP"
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

# ----------------------------------------------------------------------------
# Scan flops in the netlists
# ----------------------------------------------------------------------------
# Prints "scan N spare S" for a netlist, then one "untied NAME" line for
# every spare_ scan flop whose data pin is not driven by a tie cell. Spare
# flops are clocked with the other registers and tied off at their data.
census() {
  awk '
    function pin(text, name,   start, rest) {
      start = index(text, "." name "(")
      if (!start) return ""
      rest = substr(text, start + length(name) + 2)
      rest = substr(rest, 1, index(rest, ")") - 1)
      gsub(/^ +| +$/, "", rest)
      return rest
    }
    /^ *module / { delete tied; flops = 0 }
    /^ *sg13g2_[a-z0-9_]* / { cell = $1; name = $2; text = ""; open = 1 }
    open {
      text = text $0
      if ($0 !~ /;/) next
      open = 0
      if (cell ~ /^sg13g2_tie/) {
        tied[pin(text, "L_LO")] = 1
        tied[pin(text, "L_HI")] = 1
      } else if (cell ~ /^sg13g2_sdf/) {
        sub(/^\\/, "", name)
        flops++
        flop_name[flops] = name
        flop_data[flops] = pin(text, "D")
      }
      next
    }
    /^ *endmodule/ {
      delete tied[""]
      for (flop = 1; flop <= flops; flop++) {
        if (flop_name[flop] !~ /^spare_/) scan++
        else if (flop_data[flop] in tied) spare++
        else untied[++untied_count] = flop_name[flop] " (" flop_data[flop] ")"
      }
      flops = 0
    }
    END {
      printf "scan %d spare %d\n", scan, spare
      for (flop = 1; flop <= untied_count; flop++) print "untied " untied[flop]
    }' "$1"
}

corr_census=$(census "$corr_netlist")
set -- $corr_census
corr_flops=$2
corr_spares=$4
[ -n "$corr_flops" ] || fail "no scan flop count from $corr_netlist"
untied_spares=$(printf '%s\n' "$corr_census" | sed -n 's/^untied /npd_corr /p')
echo "SCAN npd_corr netlist: $corr_flops scan flops, $corr_spares spare scan flops with tied data left out ($corr_netlist)"
expected=$corr_flops
if [ "$level" = npd_top ]; then
  top_census=$(census "$top_netlist")
  set -- $top_census
  top_flops=$2
  top_spares=$4
  [ -n "$top_flops" ] || fail "no scan flop count from $top_netlist"
  untied_spares=$(printf '%s\n%s\n' "$untied_spares" "$(printf '%s\n' "$top_census" | sed -n 's/^untied /npd_top /p')" | sed '/^$/d')
  echo "SCAN npd_top netlist: $top_flops scan flops, $top_spares spare scan flops with tied data left out ($top_netlist)"
  expected=$((top_flops + 4 * corr_flops))
fi
echo "SCAN $level: $flops flops on the chains, $expected scan flops in the netlists less spares"

figure="$chains chains, lengths $(grep '^SCAN chain [0-9]* length ' "$build/run.log" | awk '{ printf "%s%s", sep, $5; sep = "/" }'), longest $longest of $max_chain"
if [ -n "$untied_spares" ]; then
  # printf, since dash's echo reads the backslash of an escaped name
  printf '%s\n' "SCAN FAIL: $(printf '%s\n' "$untied_spares" | wc -l) spare scan flops have data not driven by a tie cell: $(printf '%s ' $untied_spares | cut -c1-200)($level)"
  exit 1
elif [ -n "$multiple" ]; then
  echo "SCAN FAIL: several drivers on $(echo $multiple | wc -w) nets of the netlists: $(echo $multiple | cut -c1-200) ($level)"
  exit 1
elif [ "$failed" != 0 ] || [ "$measured" != "$chains" ]; then
  echo "SCAN FAIL: $failed of $chains chains broken ($level)"
  exit 1
elif [ "$flops" != "$expected" ]; then
  echo "SCAN FAIL: $flops flops on the chains, $expected scan flops in the netlists less spares ($level)"
  exit 1
elif [ "$longest" -gt "$max_chain" ]; then
  echo "SCAN FAIL: $figure ($level)"
  exit 1
fi
echo "SCAN PASS: $figure ($level)"
