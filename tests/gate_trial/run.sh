#!/usr/bin/env bash
# Clock gate trial on the slice, rebuilt from the head and a patch (not part of CI)
#
#   tests/gate_trial/run.sh [WORK [PATCH]]
set -u
cd "$(dirname "$0")/../.."
root=$PWD
work=$(realpath -m "${1:-build/gate_trial}")
patch=$(realpath -m "${2:-tests/cases/gate_trial/clock_gate.patch}")
threads=${FLOW_THREADS:-4}
here=$root/tests/gate_trial

fail() {
  echo "gate_trial: FAIL $*"
  exit 1
}

# tools and inputs
for tool in git make openroad signoff timeout; do
  command -v $tool > /dev/null || { echo "gate_trial: no $tool on PATH"; exit 2; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "gate_trial: PDK_ROOT is not set"; exit 2; }
[ -f "$patch" ] || { echo "gate_trial: no patch $patch"; exit 2; }
case "$work" in
  /|"$root") echo "gate_trial: refusing work folder $work"; exit 2 ;;
esac
flow_value() {
  make -s --no-print-directory -f flow/flow.mk -f <(printf 'show:\n\t@echo $(%s)\n' "$1") show
}
flow_home=${FLOW_HOME:-$(flow_value FLOW_HOME)}
[ -d "$flow_home" ] || { echo "gate_trial: no flow at '$flow_home'"; exit 2; }

# scratch tree
commit=$(git rev-parse HEAD)
rm -rf "$work/src" "$work/early" "$work/logs"
mkdir -p "$work/logs"
git clone --quiet "$root" "$work/src" || fail "clone of $root"
git -C "$work/src" checkout --quiet --detach "$commit" || fail "checkout of $commit"
git -C "$work/src" apply "$patch" || fail "patch $patch does not apply to $commit"
echo "gate_trial: commit $commit with $(basename "$patch") in $work/src"

# synthesis, floorplan and placement
log=$work/logs/place.log
echo "gate_trial: make slice-place FLOW_THREADS=$threads (log $log)"
(cd "$work/src" && timeout 3600 make slice-place FLOW_THREADS="$threads" FLOW_HOME="$flow_home") > "$log" 2>&1 \
  || { tail -n 20 "$log"; fail "make slice-place"; }
results=$work/src/build/flow/search_slice/results/ihp-sg13g2/search_slice/base
steps=$work/src/build/flow/search_slice/logs/ihp-sg13g2/search_slice/base
gate=$(sed -n 's/^ *sg13g2_slgcp_1 \([^ ]*\) *(.*/\1/p' "$results/1_2_yosys.v" | sed 's/^\\//')
[ -n "$gate" ] || fail "no sg13g2_slgcp_1 in the synthesized netlist"
echo "gate_trial: synthesis kept $gate"
mentions=$(grep -H -F -e sg13g2_slgcp_1 -e "$gate" "$steps"/*.log)
echo "gate_trial: the flow's step logs name the gate on $(grep -c . <<< "$mentions") lines"
[ -z "$mentions" ] || sed "s|^$steps/|gate_trial: flow log |" <<< "$mentions"

# instance, nets, load and gating checks on the placed database
log=$work/logs/placed.log
GATE_DB=$results/3_place.odb GATE_SDC=$results/3_place.sdc FLOW_HOME=$flow_home \
  timeout 900 openroad -no_splash -exit "$here/placed.tcl" > "$log" 2>&1
status=$?
grep '^gate_trial:' "$log"
[ $status -eq 0 ] || fail "placed check (exit $status, log $log)"
grep -q '^gate_trial: instance' "$log" || fail "placed check wrote no instance line (log $log)"

# CLK to GCLK against buf_8 at the placed load, 39 fF and 65 fF
log=$work/logs/delays.log
export GATE_PROBE=$here/probe.v
for corner in slow typ fast; do
  load=$(sed -n "s/^gate_trial: load $corner \([0-9.]*\) fF.*/\1/p" "$work/logs/placed.log")
  [ -n "$load" ] || fail "no placed load at $corner"
  edge=$(flow_value "SLICE_CLOCK_SLEW_$corner")
  [ -n "$edge" ] || fail "no SLICE_CLOCK_SLEW_$corner in flow/flow.mk"
  export "GATE_LOAD_$corner=$(awk -v f="$load" 'BEGIN { print f / 1000 }')" "GATE_EDGE_$corner=$edge"
done
timeout 600 openroad -no_splash -exit "$here/delays.tcl" > "$log" 2>&1
status=$?
grep '^gate_trial:' "$log"
[ $status -eq 0 ] || fail "delays (exit $status, log $log)"
[ "$(grep -c '^gate_trial: delay' "$log")" -eq 9 ] || fail "delays wrote fewer than 9 lines (log $log)"

# sign-off's early check
log=$work/logs/early.log
(cd "$work/src" && timeout 1800 signoff run signoff/search_slice.toml --early "$results/3_place.odb" -j 2 \
  --out "$work/early") > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|N/A|SIGNOFF) ' "$log" | sed 's/^/gate_trial: early /'
grep -F -e "$gate" -e slgcp "$log" | sed 's/^/gate_trial: early item /'
[ $status -eq 0 ] || fail "signoff --early (exit $status, log $log)"
tail -n 1 "$log" | grep -q '^SIGNOFF PARTIAL' || fail "signoff --early verdict: $(tail -n 1 "$log")"

echo "gate_trial: PASS"
