#!/usr/bin/env bash
# The floorplan check's spare-cell items, on the placed slice and on a spoiled copy of it
set -u
cd "$(dirname "$0")/../.."
placed=build/flow/search_slice/results/ihp-sg13g2/search_slice/base/3_place.odb
[ -f "$placed" ] || { echo "no placed slice $placed (make slice-place)"; exit 2; }
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failed=0

python3 scripts/check_floorplan.py search_slice "$placed" > "$scratch/good.txt"
status=$?
grep -E "spare" "$scratch/good.txt"
if [ $status -ne 0 ] || grep -q "^MISS: .*spare" "$scratch/good.txt"; then
  echo "FAIL: the placed slice misses a spare-cell item"
  failed=1
fi

SPOIL_IN=$placed SPOIL_OUT=$scratch/spoiled.odb openroad -no_init -no_splash -exit tests/floorplan/spoil_spares.tcl \
  > "$scratch/spoil.log" 2>&1 || { tail "$scratch/spoil.log"; exit 2; }
python3 scripts/check_floorplan.py search_slice "$scratch/spoiled.odb" > "$scratch/bad.txt"
status=$?
[ $status -eq 1 ] || { echo "FAIL: the spoiled slice gave exit $status, not 1"; failed=1; }
for expected in "spare clusters (SPARE_CLUSTERS" "spare cluster 2: 1 inputs not on a spare tie, 0 outputs" \
                "spare cluster 3 lacks MUX2" "spare cluster 4: 1 inputs not on a spare tie, 1 outputs with loads" \
                "every free point of the core within 250 um of a spare cluster"; do
  if grep -qF "MISS: " "$scratch/bad.txt" && grep "^MISS: " "$scratch/bad.txt" | grep -qF "$expected"; then
    echo "caught: $expected"
  else
    echo "FAIL: the spoiled slice shows no miss '$expected'"
    failed=1
  fi
done
[ $failed -eq 0 ] && echo "spare-cell check cases: pass"
exit $failed
