#!/bin/sh
# ============================================================================
# stamp.sh : rewrite a stage stamp when its inputs' content changes
# ============================================================================

# The stamp (first argument) lists each setting (NAME=VALUE) and each file's
# sha256. It is rewritten only when that list changes, so that make redoes a
# stage when its inputs' content changes and not when their dates do.

set -eu

stamp=$1
shift
next=$stamp.next
mkdir -p "$(dirname "$stamp")"
: >"$next"

for item in "$@"; do
  case $item in
    [A-Za-z_]*=*)
      printf 'set   %s\n' "$item" >>"$next"
      ;;
    *)
      if [ ! -f "$item" ]; then
        echo "stamp.sh: missing input $item" >&2
        rm -f "$next"
        exit 1
      fi
      printf 'file  %s  %s\n' "$(sha256sum <"$item" | cut -c1-64)" "$item" >>"$next"
      ;;
  esac
done

if cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
  echo "stamp.sh: inputs of $(basename "$stamp") changed"
fi
