#!/usr/bin/env bash
# view_derate.py on a small view: the derate lands on setup and hold only, and bad tables fail;
# view_corners.py on three small views: ordered views pass, and a view of another corner fails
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

# view_corners.py: the three views in order pass; the slow view given as the fast one (the
# view that a session with several corners loaded writes), one point out of order, an arc
# missing from one view, and a missing view fail
v=$cases/corners
if python3 scripts/view_corners.py ${v}_fast.lib ${v}_typ.lib ${v}_slow.lib > "$scratch/corners.txt"; then
  tail -n 1 "$scratch/corners.txt"
else
  echo "FAIL: ordered views were refused: $(tail -n 1 "$scratch/corners.txt")"
  failed=1
fi
corner_refuse() {
  local label=$1
  shift
  if python3 scripts/view_corners.py "$@" > "$scratch/corners.txt"; then
    echo "FAIL: $label was accepted"
    failed=1
  else
    echo "refused, $label: $(tail -n 1 "$scratch/corners.txt")"
  fi
}
corner_refuse "the slow view as the fast one" ${v}_slow.lib ${v}_typ.lib ${v}_slow.lib
corner_refuse "a fast point above typ" ${v}_fast_point.lib ${v}_typ.lib ${v}_slow.lib
corner_refuse "an arc missing from typ" ${v}_fast.lib ${v}_typ_noarc.lib ${v}_slow.lib
corner_refuse "a missing view" ${v}_fast.lib "$scratch/none.lib" ${v}_slow.lib
# the clock-to-output arc zero at every corner: only clock-tree path tables may be
for corner in fast typ slow; do
  sed 's/values("0\.[0-9]*, 0\.[0-9]*")/values("0.00, 0.00")/' ${v}_$corner.lib > "$scratch/zero_$corner.lib"
done
corner_refuse "a clock-to-output arc zero at every corner" "$scratch/zero_fast.lib" \
  "$scratch/zero_typ.lib" "$scratch/zero_slow.lib"

[ $failed -eq 0 ] && echo "view derate and corner cases: pass"
exit $failed
