#!/usr/bin/env bash
# Cases of scripts/irq_hold_check.py at the pins, with release 1.1's pad edges by default
# and the pin_pulse rows of signoff/pending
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

# pending lists
# Each is the project's list with one row dropped, added or spoiled, so that the project's own
# rows are seen to be read as they stand.
pending=signoff/pending
for row in pin_pulse.peafowl_chip.irq pin_pulse.peafowl_chip.pkt_det pin_pulse.peafowl_chip_eco1.pkt_det; do
  grep -q "^$row " "$pending" || { echo "WRONG: $pending has no row $row"; bad=1; }
done
grep -v '^pin_pulse\.peafowl_chip\.irq ' "$pending" > "$out/no_irq_row"
{ cat "$pending"; echo "pin_pulse.peafowl_chip_eco1.irq  held 17 cycles, yet listed"; } > "$out/stale_row"
{ cat "$pending"; echo "pin_pulse.peafowl_chip_eco1.irq"; } > "$out/bare_row"
{ cat "$pending"; echo "pin_pulse.peafowl_chip_eco1.irq_pin  no such pad"; } > "$out/bad_pad_row"
{ cat "$pending"; echo "pin_pulse.peafowl_chip_eco2.pkt_det  another level, so never judged here"; } > "$out/other_level_row"

# release 1.2: irq met, pkt_det listed
check release_1_2 0 python3 scripts/irq_hold_check.py --level peafowl_chip_eco1 --rtl "$out/src/rtl" --settings 0,1 \
  --edges "$edges" --pending "$pending"
needs release_1_2 '^IRQ PIN PASS peafowl_chip_eco1: irq met, pkt_det listed miss '
needs release_1_2 '^irq IRQ_LOW=1 slow: [0-9]+ low pulses, shortest 17 cycles, .*: met$'
needs release_1_2 '^pkt_det IRQ_LOW=0 slow: .* short of 160 ns: short$'
needs release_1_2 '^pkt_det: 158\.9[0-9]+ ns at the pin at worst \(IRQ_LOW=0, slow\), under 160 ns: listed miss \(pin_pulse\.peafowl_chip_eco1\.pkt_det '
check other_level_row 0 python3 scripts/irq_hold_check.py --level peafowl_chip_eco1 --rtl "$out/src/rtl" --settings 0 \
  --edges "$edges" --pending "$out/other_level_row"

# release 1.1: both pads short, both listed
check release_1_1 0 python3 scripts/irq_hold_check.py --level peafowl_chip --rtl rtl --settings 0 \
  --edges "$edges" --pending "$pending"
needs release_1_1 '^irq IRQ_LOW=0 slow: [0-9]+ high pulses, shortest 16 cycles, .* short of 160 ns: short$'
needs release_1_1 '^IRQ PIN PASS peafowl_chip: irq listed miss, pkt_det listed miss '

# a short pad without its row, a row over a pad that meets 160 ns
check no_irq_row 1 python3 scripts/irq_hold_check.py --level peafowl_chip --rtl rtl --settings 0 \
  --edges "$edges" --pending "$out/no_irq_row"
needs no_irq_row '^irq: 158\.8[0-9]+ ns .*: missed, .* has no row pin_pulse\.peafowl_chip\.irq$'
needs no_irq_row '^IRQ PIN FAIL peafowl_chip: irq missed, pkt_det listed miss '
check stale_row 1 python3 scripts/irq_hold_check.py --level peafowl_chip_eco1 --rtl "$out/src/rtl" --settings 0,1 \
  --edges "$edges" --pending "$out/stale_row"
needs stale_row '^irq: 168\.[0-9]+ ns .* lists pin_pulse\.peafowl_chip_eco1\.irq: stale row, remove it$'
check late_rise 1 python3 scripts/irq_hold_check.py --level peafowl_chip_eco1 --rtl "$out/src/rtl" --settings 0 \
  --edges "$out/late_rise.tsv" --pending "$pending"
needs late_rise '^irq IRQ_LOW=0 slow: .*: short$'
needs late_rise '^irq: .*: missed, .* has no row pin_pulse\.peafowl_chip_eco1\.irq$'

# cannot run
check bare_row 2 python3 scripts/irq_hold_check.py --level peafowl_chip_eco1 --rtl "$out/src/rtl" --settings 0 \
  --edges "$edges" --pending "$out/bare_row"
needs bare_row '^irq_hold_check: cannot run: cannot read line [0-9]+ of '
check bad_pad_row 2 python3 scripts/irq_hold_check.py --level peafowl_chip --rtl rtl --settings 0 \
  --edges "$edges" --pending "$out/bad_pad_row"
check no_pending 2 python3 scripts/irq_hold_check.py --level peafowl_chip --rtl rtl --settings 0 \
  --edges "$edges" --pending "$out/none"
check no_level 2 python3 scripts/irq_hold_check.py --rtl rtl --settings 0 --edges "$edges"
check no_edges 2 python3 scripts/irq_hold_check.py --level peafowl_chip_eco1 --rtl "$out/src/rtl" --edges "$out/none.tsv"
check unread_edges 2 python3 scripts/irq_hold_check.py --level peafowl_chip_eco1 --rtl "$out/src/rtl" \
  --edges "$out/unread.tsv"
needs unread_edges 'cannot read line'
check no_pulses 2 python3 scripts/irq_hold_check.py --level peafowl_chip --rtl "$out/quiet_rtl" --settings 0 \
  --edges "$edges"
needs no_pulses 'irq has no high pulse'
check no_irq_low 2 python3 scripts/irq_hold_check.py --level peafowl_chip --rtl rtl --settings 1 --edges "$edges"

rm -rf "$out"
exit $bad
