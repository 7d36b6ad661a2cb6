#!/bin/sh
# ============================================================================
# judged.sh : record and compare the views a sign-off judged
# ============================================================================
#
# Usage: judged.sh record LEVEL RECORD
#        judged.sh compare RECORD ...
# A record holds one "sha256  path" line for each view that the level's last
# sign-off run read (final database, GDS, partition and PLL views,
# constraints) and for the netlist and extractions it wrote. The synthesized
# netlist is left out, since CI rewrites it and it is not handed off. It is written only after
# SIGNOFF PASS and only while every one of those files is unchanged.

set -eu

hash() {
  sha256sum < "$1" | cut -c1-64
}

case ${1:-} in
  record)
    level=$2
    record=$3
    report=build/signoff/$level/report.json
    rm -f "$record"
    [ -s "$report" ] || { echo "judged: no sign-off report $report"; exit 1; }

    verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report")
    if [ "$verdict" != PASS ]; then
      echo "judged: $level is $verdict in $report, so nothing is recorded"
      exit 1
    fi

    # Inputs as sign-off hashed them, then its own netlist and extractions
    mkdir -p "$(dirname "$record")"
    python3 -c '
import json, sys
for path, digest in sorted(json.load(open(sys.argv[1]))["inputs"].items()):
    if path.startswith(("build/", "views/", "constraints/")) and not path.endswith("/1_synth.v"):
        print(digest + "  " + path)
' "$report" > "$record.partial"
    for path in build/signoff/$level/layout/final.v build/signoff/$level/parasitics/*.spef; do
      [ -s "$path" ] || { echo "judged: sign-off wrote no $path"; rm -f "$record.partial"; exit 1; }
      echo "$(hash "$path")  $path" >> "$record.partial"
    done

    while read -r digest path; do
      if [ ! -f "$path" ] || [ "$(hash "$path")" != "$digest" ]; then
        echo "judged: $path changed after sign-off read it"
        rm -f "$record.partial"
        exit 1
      fi
    done < "$record.partial"
    mv "$record.partial" "$record"
    echo "judged: $level SIGNOFF PASS, $(wc -l < "$record") views recorded in $record"
    ;;

  compare)
    shift
    status=0
    for record in "$@"; do
      if [ ! -s "$record" ]; then
        echo "judged: no record $record of a passing sign-off"
        status=1
        continue
      fi
      while read -r digest path; do
        if [ ! -f "$path" ]; then
          echo "judged: $path, judged in $record, is missing"
          status=1
        elif [ "$(hash "$path")" != "$digest" ]; then
          echo "judged: $path differs from the one judged in $record"
          status=1
        fi
      done < "$record"
    done
    exit $status
    ;;

  *)
    echo "usage: judged.sh record LEVEL RECORD | compare RECORD ..."
    exit 2
    ;;
esac
