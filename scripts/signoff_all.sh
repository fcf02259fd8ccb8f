#!/usr/bin/env bash
# Both levels from the sources to the sealed GDS, then the sign-off command and the project's
# own checks. Goes on after a failure and closes with one line per step and a count.
set -u
cd "$(dirname "$0")/.."

# The flow's results depend on its thread count (the detailed router's above all); the runs
# that the README quotes used eight.
threads=${FLOW_THREADS:-8}
signoff_threads=${SIGNOFF_THREADS:-8}
passed=0
failed=0
skipped=0
summary=()

# SIGNOFF_FROM names the step to start at, after a run of the same sources built the steps
# before it. The slice's sign-off then stays as that run left it in build/signoff.
from=${SIGNOFF_FROM:-}
case "$from" in
  ""|slice-finish|slice-abstract|slice-filled|chip-finish|chip-eco|chip-eco-fix|chip-sealed) ;;
  *) echo "signoff_all.sh: SIGNOFF_FROM=$from is not a build step"; exit 2 ;;
esac
step() {
  local name=$1
  shift
  if [ -n "$from" ]; then
    if [ "$name" != "$from" ]; then
      skipped=$((skipped + 1))
      summary+=("skip  $name  (before SIGNOFF_FROM=$from)")
      return
    fi
    from=
  fi
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    summary+=("pass  $name  $((SECONDS - start)) s")
  else
    failed=$((failed + 1))
    summary+=("FAIL  $name  $((SECONDS - start)) s")
  fi
}

# The command exits 0 on an open verdict too, so the step reads its last line.
# SIGNOFF_RECORD=1 has the top's run write its figures to runs/signoff.csv, as the first run
# of a changed netlist must; later runs are compared with them.
verdict() {
  local level=$1
  local record=()
  [ "$level" = peafowl_chip ] && [ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
  signoff run signoff/$level.toml "${record[@]}" -j $signoff_threads --out build/signoff/$level > build/signoff/$level.log 2>&1
  local rc=$?
  tail -n 3 build/signoff/$level.log
  [ $rc -eq 0 ] && tail -n 1 build/signoff/$level.log | grep -q '^SIGNOFF PASS'
}

# the slice, its views and its filled GDS
step slice-finish make slice-finish FLOW_THREADS=$threads
step slice-abstract make slice-abstract FLOW_THREADS=$threads
step slice-filled make slice-filled

# The slice's sign-off runs beside the top's flow, which reads only the slice's views and
# GDS; the top's sign-off waits for it, since it takes the slice's drc and lvs from that run.
mkdir -p build/signoff
slice_start=$SECONDS
slice_pid=
if [ -z "$from" ]; then
  verdict search_slice > build/signoff/search_slice.step 2>&1 &
  slice_pid=$!
fi

# the top, its ECO and the setup fix on the ECO's result, the final top
step chip-finish make chip-finish FLOW_THREADS=$threads
step chip-eco make chip-eco FLOW_THREADS=$threads
step chip-eco-fix make chip-eco-fix FLOW_THREADS=$threads
step chip-sealed make chip-sealed

echo "=== signoff-slice: verdict search_slice (started beside the top's flow)"
if [ -z "$slice_pid" ]; then
  skipped=$((skipped + 1))
  summary+=("skip  signoff-slice  (before SIGNOFF_FROM, build/signoff/search_slice kept)")
  tail -n 1 build/signoff/search_slice.log || { failed=$((failed + 1)); summary+=("FAIL  signoff-slice  no log"); }
elif wait $slice_pid; then
  passed=$((passed + 1))
  summary+=("pass  signoff-slice  $((SECONDS - slice_start)) s")
else
  failed=$((failed + 1))
  summary+=("FAIL  signoff-slice  $((SECONDS - slice_start)) s")
fi
cat build/signoff/search_slice.step

# The top's sign-off, the stricter antenna deck and the frame's DRC read only its final database
# and GDS, so they run beside the own checks.
chip_start=$SECONDS
verdict peafowl_chip > build/signoff/peafowl_chip.step 2>&1 &
chip_pid=$!
antenna_start=$SECONDS
make strict-antenna > build/strict_antenna.step 2>&1 &
antenna_pid=$!
frame_start=$SECONDS
make frame-drc > build/frame_drc.step 2>&1 &
frame_pid=$!

background() {
  local name=$1 pid=$2 start=$3 log=$4 lines=$5
  echo "=== $name (started beside the steps above)"
  if wait "$pid"; then
    passed=$((passed + 1))
    summary+=("pass  $name  $((SECONDS - start)) s")
  else
    failed=$((failed + 1))
    summary+=("FAIL  $name  $((SECONDS - start)) s")
  fi
  tail -n "$lines" "$log"
}

# the project's own checks on the final databases
step slice-floorplan make slice-check CHECK_STAGE=3_place
step floorplan make chip-check CHECK_STAGE=3_place
step pad-order python3 scripts/check_pad_order.py flow/peafowl_chip.pads \
  build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco_fix/6_final.odb
step flat-utilization make flat-utilization
step flat-timing make flat-timing
step clock-tree make clock-tree
step macro-clock-drivers make macro-clock-drivers
step io-budget make io-budget
step scan-sim make scan-sim
step reset-x make reset-x
step irq-hold make irq-hold
step irq-pin make irq-pin

# checks that read the top's sign-off run
background signoff-chip $chip_pid $chip_start build/signoff/peafowl_chip.step 3
step flat-compare make flat-compare
step strap-em make strap-em
step ir-sum make ir-sum
step core-electrical make core-electrical
background strict-antenna $antenna_pid $antenna_start build/strict_antenna.step 20
background frame-drc $frame_pid $frame_start build/frame_drc.step 20

printf '%s\n' "${summary[@]}"
echo "signoff: $passed passed, $failed failed, $skipped skipped"
[ "$failed" -eq 0 ]
