#!/usr/bin/env bash
# The project's own checks on release 1.3: the eco2 top, its sign-off run and its sources.
# Goes on after a failure and closes with one line per step and a count.
set -u
cd "$(dirname "$0")/.."

variant=${ECO2_VARIANT:-eco2}
results=build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/$variant
run=build/signoff/peafowl_chip_eco2
slice_run=build/signoff/search_slice
out=build/checks_eco2
antenna_threads=${ANTENNA_THREADS:-4}
passed=0
failed=0
summary=()

# ECO2_CHECK_PART=layout runs what reads only the layout and the sources, beside the change's
# sign-off; ECO2_CHECK_PART=signoff then runs what reads the sign-off run as well.
part=${ECO2_CHECK_PART:-all}
case $part in layout|signoff|all) ;; *) echo "eco2_checks: ECO2_CHECK_PART is layout, signoff or all"; exit 2 ;; esac
wanted() {
  case $1 in
    flat-compare|strap-em|core-electrical|ir-sum) [ "$part" != layout ] ;;
    *) [ "$part" != signoff ] ;;
  esac
}

# The folder is cleared first, so that a step whose input is missing cannot pass on views,
# edges or reports left by an earlier run.
if [ "$part" != signoff ]; then
  rm -rf "$out"
fi
mkdir -p "$out"

# flat runs of the eco2 top with the slice's final database
export FLAT_CHIP_DB=$results/6_final.odb
export FLAT_OUT=$out/flat

step() {
  local name=$1
  shift
  wanted "$name" || return 0
  echo "=== $name: $*"
  local start=$SECONDS
  "$@" 2>&1 | tee "$out/$name.log"
  if [ "${PIPESTATUS[0]}" -eq 0 ]; then
    passed=$((passed + 1))
    summary+=("pass  $name  $((SECONDS - start)) s")
  else
    failed=$((failed + 1))
    summary+=("FAIL  $name  $((SECONDS - start)) s")
  fi
}

# The sign-off run must have read this variant's database as it is now, since strap-em and
# ir-sum read only the run's folder.
signed_off() {
  local database=$results/6_final.odb
  [ -f "$database" ] || { echo "eco2_checks: no database $database"; return 2; }
  [ -f "$run/report.json" ] || { echo "eco2_checks: no sign-off report $run/report.json"; return 2; }
  python3 - "$run/report.json" "$database" "$(sha256sum "$database" | cut -d' ' -f1)" <<'EOF' || return 2
import json, sys
report, database, digest = sys.argv[1:]
signed = json.load(open(report)).get("inputs", {}).get(database)
if signed != digest:
    sys.exit(f"eco2_checks: {report} did not sign off {database} as it is now")
EOF
  "$@"
}

macro_clock_drivers() {
  DRIVERS_DB=$results/6_final.odb openroad -no_init -no_splash -exit scripts/macro_clock_drivers.tcl \
    > "$out/macro_clock_drivers.openroad.log" 2>&1 || { tail -n 5 "$out/macro_clock_drivers.openroad.log"; return 2; }
  grep '^DRIVER' "$out/macro_clock_drivers.openroad.log"
}

# release 1.3 sources
step eco2-sources bash scripts/eco_sources.sh "$out/src" 1.3

# The stricter antenna deck reads only the sealed GDS, so it runs beside the other checks.
# On a machine of four threads set ANTENNA_BESIDE=0, and the deck runs after them instead.
antenna=(python3 scripts/strict_antenna.py --gds "$results/6_final_sealed.gds" --top peafowl_chip
  --out "$out/strict_antenna" --threads "$antenna_threads")
if ! wanted strict-antenna; then
  :
elif [ "${ANTENNA_BESIDE:-1}" = 1 ]; then
  antenna_start=$SECONDS
  "${antenna[@]}" > "$out/strict-antenna.log" 2>&1 &
  antenna_pid=$!
fi

# layout and flat timing
step pad-order python3 scripts/check_pad_order.py flow/peafowl_chip.pads "$results/6_final.odb"
step flat-timing scripts/flat_run.sh scripts/flat_timing.tcl
step tail-hold env FLAT_KEEP_VIEWS=1 scripts/flat_run.sh scripts/tail_hold.tcl --modes func
step flat-compare python3 scripts/flat_compare.py --signoff "$run"
step clock-tree make clock-tree
step macro-clock-drivers macro_clock_drivers
step io-budget env FLAT_KEEP_VIEWS=1 python3 scripts/io_budget.py --sheet "$out/io_budget.rst"

# irq and pkt_det pulses at the pin, from the pad edges that io-budget has just written
step irq-pin python3 scripts/irq_hold_check.py --level peafowl_chip_eco2 --rtl "$out/src/rtl" --settings 0,1 \
  --edges "$out/io_edges.tsv" --pending signoff/pending --work "$out/irq_pin"

# masks against release 1.2's sealed GDS: Metal4 and above, with their vias, are held
step masks ${PYTHON_EXE:-python3} scripts/mask_diff.py \
  build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco1/6_final_sealed.gds "$results/6_final_sealed.gds" \
  --held Metal4 Via3 Metal5 TopMetal1 TopMetal2 Via4 TopVia1 TopVia2 --table "$out/masks.rst"

# supply
step strap-em signed_off python3 scripts/strap_em.py --top "$run" --slice "$slice_run"
step core-electrical signed_off python3 scripts/core_electrical.py "$run"
step ir-sum signed_off python3 scripts/ir_sum.py --top "$run" --slice "$slice_run" --top-name peafowl_chip_eco2

# Scan shift on the eco2 netlist (the slice's comes from its final database as before), and
# the reset check on release 1.3's RTL, which is all that it reads.
step scan-sim python3 scripts/scan_shift_sim.py --chip-netlist "$results/6_final.v" --work "$out/scan_shift"
step reset-x env RESET_X_WORK="$PWD/$out/reset_x" bash scripts/reset_x_sim.sh "$PWD/$out/src/rtl"

if ! wanted strict-antenna; then
  :
elif [ "${ANTENNA_BESIDE:-1}" = 1 ]; then
  echo "=== strict-antenna: ${antenna[*]} (started beside the other checks)"
  if wait $antenna_pid; then
    passed=$((passed + 1))
    summary+=("pass  strict-antenna  $((SECONDS - antenna_start)) s")
  else
    failed=$((failed + 1))
    summary+=("FAIL  strict-antenna  $((SECONDS - antenna_start)) s")
  fi
  tail -n 20 "$out/strict-antenna.log"
else
  step strict-antenna "${antenna[@]}"
fi

printf '%s\n' "${summary[@]}" | tee "$out/summary_$part.txt"
echo "eco2 checks ($part): $passed passed, $failed failed" | tee -a "$out/summary_$part.txt"
[ "$failed" -eq 0 ]
