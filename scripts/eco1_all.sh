#!/usr/bin/env bash
# Release 1.2 on the databases of 'make signoff': the release record, the reference synthesis, the
# change, its sealed GDS, its sign-off and the own checks, then its hand-off. Goes on after a
# failure and closes with one line per step and a count.
#
# ECO1_PART=layout stops after the sealed GDS, and ECO1_PART=signoff starts from there, so that
# make signoff can run this change's layout beside release 1.1's sign-off.
set -u
cd "$(dirname "$0")/.."

# release 1.1 was built and recorded at eight flow threads
threads=${FLOW_THREADS:-8}
signoff_threads=${SIGNOFF_THREADS:-8}
part=${ECO1_PART:-all}
case $part in layout|signoff|all) ;; *) echo "eco1_all: ECO1_PART is layout, signoff or all"; exit 2 ;; esac
passed=0
failed=0
summary=()
mkdir -p build/eco1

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
# of the change writes its figures to runs/signoff.csv (ECO1_RECORD=1), and later runs are
# compared with them.
verdict() {
  mkdir -p build/signoff
  local record=()
  [ "${ECO1_RECORD:-0}" = 1 ] && record=(--record)
  signoff run signoff/peafowl_chip_eco1.toml "${record[@]}" -j "$signoff_threads" --out build/signoff/peafowl_chip_eco1 \
    > build/signoff/peafowl_chip_eco1.log 2>&1
  local rc=$?
  tail -n 3 build/signoff/peafowl_chip_eco1.log
  [ $rc -eq 0 ] && tail -n 1 build/signoff/peafowl_chip_eco1.log | grep -q '^SIGNOFF PASS'
}

finish() {
  printf '%s\n' "${summary[@]}" | tee build/eco1/summary_$part.txt
  echo "eco1 ($part): $passed passed, $failed failed" | tee -a build/eco1/summary_$part.txt
  [ "$failed" -eq 0 ]
  exit $?
}

if [ "$part" != signoff ]; then
  # nothing is changed unless the rebuilt release 1.1 is the released one
  if ! make eco1-check-release; then
    echo "eco1: the rebuilt release 1.1 differs from eco/release_1.1.record; the change is not made"
    exit 1
  fi
  summary+=("pass  eco1-check-release")
  passed=$((passed + 1))

  # the reference synthesis beside the change, which does not read it
  reference_start=$SECONDS
  make eco1-reference FLOW_THREADS=$threads > build/eco1/reference.log 2>&1 &
  reference_pid=$!
  step eco1-layout make eco1-layout FLOW_THREADS=$threads
  step eco1-sealed make eco1-sealed
  background eco1-reference $reference_pid $reference_start
  tail -n 3 build/eco1/reference.log
  [ "$part" = layout ] && finish
fi

# The own checks that read only the layout and the sources run beside the sign-off, the
# rest after it.
checks_start=$SECONDS
ECO1_CHECK_PART=layout bash scripts/eco1_checks.sh > build/eco1/checks_layout.log 2>&1 &
checks_pid=$!
step signoff-eco1 verdict
background eco1-checks-layout $checks_pid $checks_start
tail -n 22 build/eco1/checks_layout.log
step eco1-checks-signoff env ECO1_CHECK_PART=signoff bash scripts/eco1_checks.sh
step handoff make handoff RELEASE=1.2 FLOW_THREADS=$threads
finish
