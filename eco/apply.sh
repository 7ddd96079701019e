#!/bin/bash
# Writes the release 1.2 sources into build/pause: release 1.1's RTL and bench with the patches of eco/ applied.
# Only files whose content changed are written, so that the stages after them see new inputs only when there are.
set -euo pipefail
out=build/pause
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cp -r rtl tb "$work/"
for patch in eco/rtl.patch eco/bench.patch; do
  if [ -f "$patch" ]; then
    patch -s -p1 -d "$work" --no-backup-if-mismatch < "$patch"
  fi
done

mkdir -p "$out"
for file in $(cd "$work" && find rtl tb -type f | sort); do
  if ! cmp -s "$work/$file" "$out/$file"; then
    mkdir -p "$(dirname "$out/$file")"
    cp "$work/$file" "$out/$file"
    echo "written: $out/$file"
  fi
done
