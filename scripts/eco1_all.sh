#!/usr/bin/env bash
# Release 1.2 on the databases of 'make signoff': the release record, the reference synthesis,
# the change, its sealed GDS, its sign-off and the own checks, then its hand-off. Goes on after
# a failure and closes with one line per step and a count.
set -u
cd "$(dirname "$0")/.."

# release 1.1 was built and recorded at eight flow threads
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
  mkdir -p build/signoff
  signoff run signoff/peafowl_chip_eco1.toml -j "$signoff_threads" --out build/signoff/peafowl_chip_eco1 \
    > build/signoff/peafowl_chip_eco1.log 2>&1
  local rc=$?
  tail -n 3 build/signoff/peafowl_chip_eco1.log
  [ $rc -eq 0 ] && tail -n 1 build/signoff/peafowl_chip_eco1.log | grep -q '^SIGNOFF PASS'
}

# nothing is changed unless the rebuilt release 1.1 is the released one
if ! make eco1-check-release; then
  echo "eco1: the rebuilt release 1.1 differs from eco/release_1.1.record; the change is not made"
  exit 1
fi
summary+=("pass  eco1-check-release")
passed=$((passed + 1))

step eco1-reference make eco1-reference FLOW_THREADS=$threads
step eco1-layout make eco1-layout FLOW_THREADS=$threads
step eco1-sealed make eco1-sealed
step signoff-eco1 verdict
step eco1-checks bash scripts/eco1_checks.sh
step handoff make handoff RELEASE=1.2 FLOW_THREADS=$threads

printf '%s\n' "${summary[@]}"
echo "eco1: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
