#!/usr/bin/env bash
# view_derate.py on a small view: the derate lands on setup and hold only, and bad tables fail
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/views
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failed=0

cp $cases/small.lib "$scratch/view.lib"
if python3 scripts/view_derate.py "$scratch/view.lib" $cases/good.tsv; then
  changed=$(diff $cases/small.lib "$scratch/view.lib" | grep '^>' | tr -d ' ')
  for value in '>values("-0.20000");' '>values("0.50000");' '>values("0.45000");'; do
    echo "$changed" | grep -qxF "$value" || { echo "FAIL: no $value after the derate"; failed=1; }
  done
  echo "$changed" | grep -q '1\.2' && { echo "FAIL: the clock-to-output arc changed"; failed=1; }
else
  echo "FAIL: the good table was refused"
  failed=1
fi

refuse() {
  local label=$1 lib=$2 table=$3
  if python3 scripts/view_derate.py "$lib" "$table" 2> "$scratch/error.txt"; then
    echo "FAIL: $label was accepted"
    failed=1
  else
    echo "refused, $label: $(cat "$scratch/error.txt")"
  fi
}
refuse "a view derated twice" "$scratch/view.lib" $cases/good.tsv
cp $cases/small.lib "$scratch/fresh.lib"
refuse "a table without the view's pin" "$scratch/fresh.lib" $cases/missing_pin.tsv
refuse "a negative delta" "$scratch/fresh.lib" $cases/negative.tsv
cmp -s $cases/small.lib "$scratch/fresh.lib" || { echo "FAIL: a refused table changed the view"; failed=1; }

[ $failed -eq 0 ] && echo "view derate cases: pass"
exit $failed
