#!/usr/bin/env bash
# Power baseline tables on a tiny pair of sign-off folders, and its refusals of bad ones
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/power
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

tables() {
  python3 "$root/scripts/power_baseline.py" --top-run "$1" --slice-run "$2" --power-only > "$work/out.rst" 2> "$work/err.txt"
}

expect_pass() {
  if tables "$2" "$3" && grep -q "^   peafowl_chip  0.321 " "$work/out.rst"; then
    echo "pass  $1"
  else
    echo "FAIL  $1: $(cat "$work/err.txt")"
    failed=1
  fi
}

expect_refusal() {
  tables "$2" "$3"
  status=$?
  if [ "$status" -eq 1 ] && grep -q "$4" "$work/err.txt"; then
    echo "pass  $1 ($(cat "$work/err.txt"))"
  else
    echo "FAIL  $1: exit $status, $(cat "$work/err.txt")"
    failed=1
  fi
}

expect_pass "good folders" "$cases/top" "$cases/slice"

# truncated table
cp -r "$cases/top" "$work/truncated"
head -c -40 "$cases/top/power/instances.tsv" > "$work/truncated/power/instances.tsv"
expect_refusal "truncated instances.tsv" "$work/truncated" "$cases/slice" "line 8 cannot be read"

# a figure the table does not add up to
cp -r "$cases/slice" "$work/sums"
sed -i 's/"clock_power_mw": 0.0165/"clock_power_mw": 0.0175/' "$work/sums/report.json"
expect_refusal "sums off the run" "$cases/top" "$work/sums" "clock_power_mw"

# missing table
cp -r "$cases/slice" "$work/missing"
rm "$work/missing/power/instances.tsv"
expect_refusal "missing instances.tsv" "$cases/top" "$work/missing" "instance power table is missing"

exit $failed
