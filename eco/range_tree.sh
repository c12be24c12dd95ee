#!/usr/bin/env bash
# copies the released RTL, bench and design file to the folder given, applies the range patches there,
# and points the copy's design file at the patched sources
set -euo pipefail
repository=$(cd "$(dirname "$0")/.." && pwd)
out=$1
cd "$repository"

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb design.json "$out"/
for patch in eco/range_rtl.patch eco/range_tb.patch; do
  [ -f "$patch" ] || continue
  patch -s -p1 -d "$out" --no-backup-if-mismatch < "$patch"
done

python3 eco/range_design.py "$out"
