#!/usr/bin/env bash
# Cases of scripts/core_electrical.py: pad pins alone pass, a core pin fails, no reports fail
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/core_electrical
passed=0
failed=0
expect() {
  local name=$1 wanted=$2 folder=${3:-$cases/$1}
  python3 scripts/core_electrical.py "$folder" > /dev/null 2>&1
  local code=$?
  if [ "$code" -eq "$wanted" ]; then
    echo "ok: $name: exit $code"
    passed=$((passed + 1))
  else
    echo "FAIL: $name: exit $code, wanted $wanted"
    failed=$((failed + 1))
  fi
}
expect clean 0
expect core_miss 1
expect absent 2

# input pad pins
# Copies of the clean run with one more row for the sg13g2_IOPadIn pad pin of smp_i[0]: the
# 1.0 ns board edge as the pad Liberty reads it passes, an edge over the kit's 3.5 ns fails,
# and so do a pad that the RTL does not place and a corner with no pad Liberty.
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
pad_case() {
  local name=$1 row=$2 corner=${3:-slow}
  mkdir -p "$work/$name/timing/func/$corner"
  cp "$cases/clean/timing/func/slow/"*.rpt "$work/$name/timing/func/$corner/"
  echo "$row" >> "$work/$name/timing/func/$corner/max_slew.rpt"
}
pad_case pad_edge "u_pad_14_smp_i0.u_pad/pad               1.000000    1.333333   -0.333333 (VIOLATED)"
pad_case pad_over "u_pad_14_smp_i0.u_pad/pad               1.000000    3.612000   -2.612000 (VIOLATED)"
pad_case pad_unplaced "u_pad_99_smp_i9.u_pad/pad               1.000000    1.333333   -0.333333 (VIOLATED)"
pad_case pad_corner "u_pad_14_smp_i0.u_pad/pad               1.000000    1.333333   -0.333333 (VIOLATED)" worst_1p08V
expect pad_edge 0 "$work/pad_edge"
expect pad_over 1 "$work/pad_over"
expect pad_unplaced 2 "$work/pad_unplaced"
expect pad_corner 2 "$work/pad_corner"
echo "core_electrical: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
