#!/usr/bin/env bash
# Cases of scripts/irq_hold_check.py at the pins, with release 1.1's pad edges by default
set -u
cd "$(dirname "$0")/../.."
edges=${IRQ_EDGES:-tests/irq/edges_release_1_1.tsv}
out=$(mktemp -d)
bad=0
expect() {
  local want=$1 name=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local got=$?
  if [ "$got" = "$want" ]; then
    echo "ok: exit $want: $name"
  else
    echo "WRONG: expected exit $want, got $got: $name: $*"
    cat "$out/$name.log"
    bad=1
  fi
}
needs() {
  local name=$1 pattern=$2
  if ! grep -qE "$pattern" "$out/$name.log"; then
    echo "WRONG: $name prints no line matching '$pattern'"
    bad=1
  fi
}
check() {
  local name=$1 want=$2
  shift 2
  expect "$want" "$name" "$@" --work "$out/$name.work"
}

# inputs
bash scripts/eco_sources.sh "$out/src" > "$out/sources.log" 2>&1 || { cat "$out/sources.log"; exit 1; }
awk -F'\t' -v OFS='\t' '$1 == "irq" && $2 == "slow" && $3 == "rise" { $4 += 10; $5 += 10 } 1' "$edges" > "$out/late_rise.tsv"
{ cat "$edges"; printf 'irq\tslow\trise\tlate\n'; } > "$out/unread.tsv"
cp -r rtl "$out/quiet_rtl"
sed -i 's/assign irq_request = .*/assign irq_request = 1'"'"'b0;/' "$out/quiet_rtl/irq_ctrl.sv"
grep -q "assign irq_request = 1'b0;" "$out/quiet_rtl/irq_ctrl.sv" || { echo "WRONG: the quiet RTL was not made"; bad=1; }

# release 1.2 passes in both settings
check release_1_2 0 python3 scripts/irq_hold_check.py --rtl "$out/src/rtl" --settings 0,1 --edges "$edges"
needs release_1_2 '^IRQ PIN PASS'
needs release_1_2 '^irq IRQ_LOW=1 slow: [0-9]+ low pulses, shortest 17 cycles, .*: met$'
needs release_1_2 '^pkt_det IRQ_LOW=0 slow: .* short of 160 ns: listed miss, not judged \(unchanged from release 1.1\)$'

# short at the pin
check release_1_1 1 python3 scripts/irq_hold_check.py --rtl rtl --settings 0 --edges "$edges"
needs release_1_1 '^irq IRQ_LOW=0 slow: [0-9]+ high pulses, shortest 16 cycles, .* short of 160 ns: missed$'
check late_rise 1 python3 scripts/irq_hold_check.py --rtl "$out/src/rtl" --settings 0 --edges "$out/late_rise.tsv"
needs late_rise '^irq IRQ_LOW=0 slow: .*: missed$'

# cannot run
check no_edges 2 python3 scripts/irq_hold_check.py --rtl "$out/src/rtl" --edges "$out/none.tsv"
check unread_edges 2 python3 scripts/irq_hold_check.py --rtl "$out/src/rtl" --edges "$out/unread.tsv"
needs unread_edges 'cannot read line'
check no_pulses 2 python3 scripts/irq_hold_check.py --rtl "$out/quiet_rtl" --settings 0 --edges "$edges"
needs no_pulses 'irq has no high pulse'
check no_irq_low 2 python3 scripts/irq_hold_check.py --rtl rtl --settings 1 --edges "$edges"

rm -rf "$out"
exit $bad
