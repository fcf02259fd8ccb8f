#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and closes with one count line.
set -u
cd "$(dirname "$0")/.."

# Steps run side by side as long as their threads add up to CI_THREADS at most. They start in
# the order listed, the longest chains first, and a ready step that does not fit holds back the
# ones below it, so the small checks cannot keep a long step waiting. A step waits for the one
# named in its AFTER field, whether that passed or not, and is given its own thread count as
# FLOW_THREADS and JOBS. Each step's output goes to build/ci/NAME.log and is printed when the
# step ends.
threads=${CI_THREADS:-12}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

names=()
declare -A weight after command state began
# step NAME THREADS AFTER COMMAND...
step() {
  local name=$1
  names+=("$name")
  weight[$name]=$(( $2 < threads ? $2 : threads ))
  after[$name]=$3
  state[$name]=waiting
  shift 3
  command[$name]="$*"
}

# The probes each build two Verilator benches side by side, one thread each, at -O0: most of
# the build is one large C++ file per bench, which more threads do not speed up.
step irq-probe 2 - env PROBE_THREADS=1 make irq-probe
step pkt-force 2 - env PROBE_THREADS=1 make pkt-force

# placed slice, its views and the synthesized top
step slice-place 4 - make slice-place
step slice-abstract 4 slice-place make slice-abstract ABSTRACT_SOURCE=3_place
step chip-synth 4 slice-abstract make chip-synth
step chip-early 4 chip-synth make chip-early
step slice-early 4 slice-place make slice-early
step floorplan-check 1 slice-place make floorplan-check
step spare-check-cases 1 slice-place bash tests/floorplan/run.sh

# sign-off groups on the sources
step chip-function 4 - make chip-function
step slice-function 4 - make slice-function

# model and generated cases
step model 1 - make model
step cases 1 - python3 model/make_cases.py --check

# own checks and their cases
step reset-x 1 - make reset-x
step irq-hold 1 - make irq-hold
step irq-pin-cases 3 - bash tests/irq/run.sh
step antenna-reader 2 - bash tests/antenna/run.sh
step view-derate-cases 1 - bash tests/views/run.sh
step release-record-cases 3 - bash tests/release_record/run.sh
step core-electrical-cases 1 - bash tests/electrical/run.sh
step fold-check 1 - make fold-check
step fold-cases 2 - bash tests/fold/run.sh
step power-cases 1 - bash tests/power/run.sh

used=0
passed=0
failed=0
missed=()
ci_start=$(date +%s)

launch() {
  local name=$1
  state[$name]=running
  began[$name]=$(( $(date +%s) - ci_start ))
  used=$((used + weight[$name]))
  echo "--- $name started at ${began[$name]} s (${weight[$name]} threads, $used of $threads in use)"
  (
    export FLOW_THREADS=${weight[$name]} JOBS=${weight[$name]}
    start=$(date +%s)
    ${command[$name]} > "$logs/$name.log" 2>&1 < /dev/null
    echo "$? $(( $(date +%s) - start ))" > "$logs/$name.status.tmp"
    mv "$logs/$name.status.tmp" "$logs/$name.status"
  ) &
}

report() {
  local name=$1 code seconds
  read -r code seconds < "$logs/$name.status"
  state[$name]=done
  used=$((used - weight[$name]))
  echo "=== $name: ${command[$name]}"
  cat "$logs/$name.log"
  if [ "$code" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name passed in $seconds s (started at ${began[$name]} s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "=== $name FAILED in $seconds s (exit $code, started at ${began[$name]} s)"
  fi
}

remaining=${#names[@]}
while [ "$remaining" -gt 0 ]; do
  for name in "${names[@]}"; do
    [ "${state[$name]}" = waiting ] || continue
    needs=${after[$name]}
    [ "$needs" = - ] || [ "${state[$needs]}" = done ] || continue
    [ $((used + weight[$name])) -le "$threads" ] || break
    launch "$name"
  done
  running=0
  for name in "${names[@]}"; do
    [ "${state[$name]}" = running ] && running=$((running + 1))
  done
  if [ "$running" -eq 0 ]; then
    echo "ci: no step can start, and none is running"
    for name in "${names[@]}"; do
      if [ "${state[$name]}" = waiting ]; then
        failed=$((failed + 1))
        missed+=("$name")
        remaining=$((remaining - 1))
      fi
    done
    break
  fi
  wait -n
  for name in "${names[@]}"; do
    if [ "${state[$name]}" = running ] && [ -f "$logs/$name.status" ]; then
      report "$name"
      remaining=$((remaining - 1))
    fi
  done
done
wait

echo "ci: ${#names[@]} steps in $(( $(date +%s) - ci_start )) s, at most $threads threads at once"
if [ ${#missed[@]} -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
