#!/bin/sh
# ============================================================================
# handoff_manifest.sh : manifest of the hand-off folder
# ============================================================================
#
# Usage: handoff_manifest.sh DIR RUN FILE ...
# Every FILE (relative to DIR) must exist and hold data. The manifest gives
# each one's size and SHA-256, the commit with the state of its tree, and
# the run that made the views.

set -eu

dir=$1
run=$2
shift 2

missing=0
for file in "$@"; do
  if [ ! -s "$dir/$file" ]; then
    echo "handoff: $dir/$file is missing or empty"
    missing=$((missing + 1))
  fi
done
[ $missing -eq 0 ] || { echo "handoff: $missing files missing or empty, no manifest written"; exit 1; }

commit=$(git rev-parse HEAD)
changes=$(git status --porcelain --untracked-files=no | wc -l)
if [ "$changes" -eq 0 ]; then
  tree=clean
else
  tree="modified, $changes tracked files differ from the commit"
fi

{
  echo "# Ingalls-NPD hand-off views"
  echo "# Written by flow/common/handoff_manifest.sh (make handoff)"
  printf '%-8s %s\n' run "$run" commit "$commit" tree "$tree"
  echo
  printf '%-12s %-64s  %s\n' bytes sha256 file
  for file in "$@"; do
    printf '%-12s %-64s  %s\n' "$(wc -c < "$dir/$file")" "$(sha256sum < "$dir/$file" | cut -c1-64)" "$file"
  done
} > "$dir/MANIFEST.partial"
mv "$dir/MANIFEST.partial" "$dir/MANIFEST"
echo "handoff: $# files listed in $dir/MANIFEST (run $run, commit $commit, tree $tree)"
