#!/usr/bin/env bash
# The ECO stages' limit check on a routed top, outside the ECO (not part of CI: it needs a
# routed top). Copies VARIANT's 6_final.odb and 6_1_fill.sdc (default eco_fix, the final top)
# into the variant close_probe, runs tests/eco_close/probe.tcl there and passes its exit code
# on: 0 with every pin within its limit, 1 with a pin over it, 2 when the top is missing.
set -u
cd "$(dirname "$0")/../.."
variant=${1:-eco_fix}
results=build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip
for file in 6_final.odb 6_1_fill.sdc; do
  test -f "$results/$variant/$file" || { echo "eco_close probe: no $results/$variant/$file"; exit 2; }
done
mkdir -p "$results/close_probe"
cp "$results/$variant/6_final.odb" "$results/$variant/6_1_fill.sdc" "$results/close_probe/"
log=build/flow/peafowl_chip/logs/ihp-sg13g2/peafowl_chip/close_probe/run.log
rm -f "$log"
make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" NUM_CORES="${FLOW_THREADS:-4}" \
  DESIGN_CONFIG="$PWD/flow/peafowl_chip/config.mk" WORK_HOME="$PWD/build/flow/peafowl_chip" \
  FLOW_VARIANT=close_probe run RUN_SCRIPT="$PWD/tests/eco_close/probe.tcl" > /dev/null 2>&1
grep '^eco_close probe:\|^Error\|^\[ERROR' "$log" || { echo "eco_close probe: no result in $log"; exit 2; }
last=$(grep '^eco_close probe: [0-9]* pins over their limits$' "$log" | awk '{print $3}')
[ -n "$last" ] || exit 2
[ "$last" -eq 0 ] && exit 0
exit 1
