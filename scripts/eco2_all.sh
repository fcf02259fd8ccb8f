#!/usr/bin/env bash
# Release 1.3 on release 1.2's databases: the release record, the reference synthesis, the
# change, its sealed GDS, its sign-off and the own checks, then its hand-off. Goes on after a
# failure and closes with one line per step and a count.
#
# ECO2_PART=layout stops after the sealed GDS, and ECO2_PART=signoff starts from there, so that
# make signoff can run this change's layout beside release 1.2's sign-off.
set -u
cd "$(dirname "$0")/.."

# releases 1.1 and 1.2 were built and recorded at eight flow threads
threads=${FLOW_THREADS:-8}
signoff_threads=${SIGNOFF_THREADS:-8}
part=${ECO2_PART:-all}
case $part in layout|signoff|all) ;; *) echo "eco2_all: ECO2_PART is layout, signoff or all"; exit 2 ;; esac
passed=0
failed=0
summary=()
mkdir -p build/eco2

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

background() {
  local name=$1 pid=$2 start=$3
  echo "=== $name (started beside the steps above)"
  if wait "$pid"; then
    passed=$((passed + 1))
    summary+=("pass  $name  $((SECONDS - start)) s")
  else
    failed=$((failed + 1))
    summary+=("FAIL  $name  $((SECONDS - start)) s")
  fi
}

# The command exits 0 on an open verdict too, so the step reads its last line. The first run
# of the change writes its figures to runs/signoff.csv (ECO2_RECORD=1), and later runs are
# compared with them.
verdict() {
  mkdir -p build/signoff
  local record=()
  [ "${ECO2_RECORD:-0}" = 1 ] && record=(--record)
  signoff run signoff/peafowl_chip_eco2.toml "${record[@]}" -j "$signoff_threads" --out build/signoff/peafowl_chip_eco2 \
    > build/signoff/peafowl_chip_eco2.log 2>&1
  local rc=$?
  tail -n 3 build/signoff/peafowl_chip_eco2.log
  [ $rc -eq 0 ] && tail -n 1 build/signoff/peafowl_chip_eco2.log | grep -q '^SIGNOFF PASS'
}

finish() {
  printf '%s\n' "${summary[@]}" | tee build/eco2/summary_$part.txt
  echo "eco2 ($part): $passed passed, $failed failed" | tee -a build/eco2/summary_$part.txt
  [ "$failed" -eq 0 ]
  exit $?
}

if [ "$part" != signoff ]; then
  # nothing is changed unless the rebuilt releases 1.1 and 1.2 are the released ones
  if ! make eco2-check-release; then
    echo "eco2: the rebuilt release 1.1 or 1.2 differs from eco/release_1.2.record; the change is not made"
    exit 1
  fi
  summary+=("pass  eco2-check-release")
  passed=$((passed + 1))

  # the reference synthesis beside the change, which does not read it
  reference_start=$SECONDS
  make eco2-reference FLOW_THREADS=$threads > build/eco2/reference.log 2>&1 &
  reference_pid=$!
  step eco2-layout make eco2-layout FLOW_THREADS=$threads
  step eco2-sealed make eco2-sealed
  background eco2-reference $reference_pid $reference_start
  tail -n 3 build/eco2/reference.log
  [ "$part" = layout ] && finish
fi

# The own checks that read only the layout and the sources run beside the sign-off, the
# rest after it.
checks_start=$SECONDS
ECO2_CHECK_PART=layout bash scripts/eco2_checks.sh > build/eco2/checks_layout.log 2>&1 &
checks_pid=$!
step signoff-eco2 verdict
background eco2-checks-layout $checks_pid $checks_start
tail -n 22 build/eco2/checks_layout.log
step eco2-checks-signoff env ECO2_CHECK_PART=signoff bash scripts/eco2_checks.sh
step handoff make handoff RELEASE=1.3 FLOW_THREADS=$threads
finish
