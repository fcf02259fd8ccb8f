#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and closes with one count line.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

step model make model
step cases python3 model/make_cases.py --check
step slice-function make slice-function
step chip-function make chip-function
step slice-place make slice-place
step slice-early make slice-early
step floorplan-check make floorplan-check
step spare-check-cases bash tests/floorplan/run.sh
step slice-abstract make slice-abstract ABSTRACT_SOURCE=3_place
step chip-synth make chip-synth
step chip-early make chip-early
step reset-x make reset-x
step irq-hold make irq-hold
step irq-pin-cases bash tests/irq/run.sh
step antenna-reader bash tests/antenna/run.sh
step view-derate-cases bash tests/views/run.sh
step release-record-cases bash tests/release_record/run.sh
step eco1-nets-cases bash tests/eco1/run.sh
step eco2-nets-cases bash tests/eco2/run.sh
step core-electrical-cases bash tests/electrical/run.sh
step eco1-bench make eco1-bench
step eco1-irq-probe make eco1-irq-probe
step eco2-bench make eco2-bench
step eco2-pkt-force make eco2-pkt-force

if [ ${#missed[@]} -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
