#!/usr/bin/env bash
# Both levels from the sources to the sealed GDS, then the sign-off command and the project's
# own checks, for release 1.1 and for the metal revisions built on it: release 1.2 on release
# 1.1's final top and release 1.3 on release 1.2's. Goes on after a failure and closes with one
# line per step and a count.
set -u
cd "$(dirname "$0")/.."

# The flow's results depend on its thread count (the detailed router's above all); the runs
# that the README quotes used eight.
threads=${FLOW_THREADS:-8}
signoff_threads=${SIGNOFF_THREADS:-8}
passed=0
failed=0
summary=()

step() {
  local name=$1
  shift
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
verdict() {
  local level=$1
  signoff run signoff/$level.toml -j $signoff_threads --out build/signoff/$level > build/signoff/$level.log 2>&1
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
verdict search_slice > build/signoff/search_slice.step 2>&1 &
slice_pid=$!

# the top and its ECO
step chip-finish make chip-finish FLOW_THREADS=$threads
step chip-eco make chip-eco FLOW_THREADS=$threads
step chip-sealed make chip-sealed

echo "=== signoff-slice: verdict search_slice (started beside the top's flow)"
if wait $slice_pid; then
  passed=$((passed + 1))
  summary+=("pass  signoff-slice  $((SECONDS - slice_start)) s")
else
  failed=$((failed + 1))
  summary+=("FAIL  signoff-slice  $((SECONDS - slice_start)) s")
fi
cat build/signoff/search_slice.step

# Release 1.1's sign-off and the stricter antenna deck read only its final database and GDS, so
# they run beside the layout of release 1.2, which starts from that database. Release 1.2's
# sign-off and own checks run beside release 1.3's layout, at four threads each.
chip_start=$SECONDS
verdict peafowl_chip > build/signoff/peafowl_chip.step 2>&1 &
chip_pid=$!
antenna_start=$SECONDS
make strict-antenna > build/strict_antenna.step 2>&1 &
antenna_pid=$!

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

mkdir -p build/eco1 build/eco2
change_threads=${CHANGE_SIGNOFF_THREADS:-4}
step eco1-layout env ECO1_PART=layout bash scripts/eco1_all.sh
eco1_start=$SECONDS
env ECO1_PART=signoff SIGNOFF_THREADS=$change_threads bash scripts/eco1_all.sh > build/eco1/signoff_part.log 2>&1 &
eco1_pid=$!
step eco2-layout env ECO2_PART=layout bash scripts/eco2_all.sh

# Release 1.3's sign-off waits for release 1.1's, so that at most two sign-offs, each with
# its DRC at up to 3 GB a part, share the machine's memory.
background signoff-chip $chip_pid $chip_start build/signoff/peafowl_chip.step 3
background strict-antenna $antenna_pid $antenna_start build/strict_antenna.step 20
eco2_start=$SECONDS
env ECO2_PART=signoff SIGNOFF_THREADS=$change_threads bash scripts/eco2_all.sh > build/eco2/signoff_part.log 2>&1 &
eco2_pid=$!

# the project's own checks on release 1.1's final databases
step slice-floorplan make slice-check CHECK_STAGE=3_place
step floorplan make chip-check CHECK_STAGE=3_place
step pad-order python3 scripts/check_pad_order.py flow/peafowl_chip.pads \
  build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco/6_final.odb
step flat-utilization make flat-utilization
step flat-timing make flat-timing
step flat-compare make flat-compare
step clock-tree make clock-tree
step macro-clock-drivers make macro-clock-drivers
step io-budget make io-budget
step strap-em make strap-em
step ir-sum make ir-sum
step scan-sim make scan-sim
step reset-x make reset-x
step irq-hold make irq-hold
step irq-pin make irq-pin

# releases 1.2 and 1.3: sign-off, own checks and hand-off
background eco1-signoff-checks $eco1_pid $eco1_start build/eco1/signoff_part.log 30
background eco2-signoff-checks $eco2_pid $eco2_start build/eco2/signoff_part.log 30

printf '%s\n' "${summary[@]}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
