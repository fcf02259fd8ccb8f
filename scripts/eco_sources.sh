#!/usr/bin/env bash
# Sources of the metal-only changes on release 1.1
#
#   scripts/eco_sources.sh [OUT [RELEASE]]   (default build/eco1/src, release 1.2)
#
# Copies rtl/, tb/ and model/ as released to OUT and applies the changes' patches in eco/,
# made with 'diff -ruN' from the project's root: release 1.2's (eco/rtl.patch, eco/tb.patch
# and eco/model.patch where each exists), then for release 1.3 its own on top of them
# (eco/rtl_1.3.patch, eco/tb_1.3.patch, eco/model_1.3.patch). rtl/, tb/, model/ and release
# 1.2's patches stay as released, so that 'make signoff' still builds releases 1.1 and 1.2.
# A patch that does not apply cleanly stops it.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/eco1/src}
release=${2:-1.2}
case $release in
  1.2) suffixes=("") ;;
  1.3) suffixes=("" "_1.3") ;;
  *) echo "eco_sources: release is 1.2 or 1.3, not $release" >&2; exit 2 ;;
esac
command -v patch >/dev/null || { echo "eco_sources: patch is not installed" >&2; exit 2; }
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model "$out/"
applied=0
for suffix in "${suffixes[@]}"; do
  found=0
  for part in rtl tb model; do
    file=eco/$part$suffix.patch
    [ -f "$file" ] || continue
    # --dry-run first, so that a patch that fails leaves nothing half applied
    patch -p1 -d "$out" --dry-run --no-backup-if-mismatch -F 0 < "$file" > /dev/null \
      || { echo "eco_sources: $file does not apply to $part/ as patched so far" >&2; rm -rf "$out"; exit 1; }
    patch -p1 -d "$out" --no-backup-if-mismatch -F 0 -s < "$file"
    applied=$((applied + 1))
    found=1
  done
  [ $found -eq 1 ] || { echo "eco_sources: no patch eco/*$suffix.patch" >&2; rm -rf "$out"; exit 1; }
done
find "$out" -name '*.orig' -o -name '*.rej' | grep -q . && { echo "eco_sources: stray .orig or .rej files" >&2; exit 1; }
echo "eco_sources: $applied patches applied in $out (release $release)"
