#!/usr/bin/env bash
# Sources of release 1.2, the metal-only change on release 1.1
#
#   scripts/eco_sources.sh [OUT]      (default build/eco1/src)
#
# Copies rtl/, tb/ and model/ as released to OUT and applies the change's patches in eco/
# (eco/rtl.patch, eco/tb.patch and eco/model.patch where each exists, made with 'diff -ruN'
# from the project's root). rtl/, tb/ and model/ stay as released, so that 'make signoff'
# still builds release 1.1. A patch that does not apply cleanly stops it.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/eco1/src}
command -v patch >/dev/null || { echo "eco_sources: patch is not installed" >&2; exit 2; }
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model "$out/"
applied=0
for part in rtl tb model; do
  file=eco/$part.patch
  [ -f "$file" ] || continue
  # --dry-run first, so that a patch that fails leaves nothing half applied
  patch -p1 -d "$out" --dry-run --no-backup-if-mismatch -F 0 < "$file" > /dev/null \
    || { echo "eco_sources: $file does not apply to $part/ as released" >&2; rm -rf "$out"; exit 1; }
  patch -p1 -d "$out" --no-backup-if-mismatch -F 0 -s < "$file"
  applied=$((applied + 1))
done
[ $applied -gt 0 ] || { echo "eco_sources: no patch in eco/" >&2; exit 1; }
find "$out" -name '*.orig' -o -name '*.rej' | grep -q . && { echo "eco_sources: stray .orig or .rej files" >&2; exit 1; }
echo "eco_sources: $applied patches applied in $out"
