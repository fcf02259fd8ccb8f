#!/usr/bin/env bash
# Cases of scripts/irq_hold_check.py at the pins of peafowl_chip, with release 1.1's measured
# pad edges by default and the pin_pulse rows of signoff/pending
set -u
cd "$(dirname "$0")/../.."
edges=${IRQ_EDGES:-tests/irq/pad_edges_release_1_1.tsv}
pending=signoff/pending
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
bad=0

# Each case builds and simulates the chip in Icarus for every IRQ_LOW setting (about 8 s a
# setting), so cases run three at a time in the background, each in a work folder of its own.
start() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do wait -n; done
  ( "$@" --work "$out/$name.work" > "$out/$name.log" 2>&1; echo $? > "$out/$name.exit" ) &
}

expect() {
  local name=$1 want=$2 got
  got=$(cat "$out/$name.exit")
  if [ "$got" = "$want" ]; then
    echo "ok: exit $want: $name"
  else
    echo "WRONG: expected exit $want, got $got: $name"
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

# make_copy NAME FILE SED: a changed copy of FILE, which must differ from it
make_copy() {
  local name=$1 file=$2 script=$3
  sed "$script" "$file" > "$out/$name"
  if cmp -s "$file" "$out/$name"; then
    echo "WRONG: '$script' changed nothing in $file"
    bad=1
  fi
}

# inputs
if grep -q '^pin_pulse\.' "$pending"; then
  echo "WRONG: $pending holds a pin_pulse row, but both pins must reach 160 ns with none"
  bad=1
fi
awk -F'\t' -v OFS='\t' '$1 == "irq" && $2 == "slow" && $3 == "rise" { $4 += 10; $5 += 10 } 1' "$edges" > "$out/late_rise.tsv"
{ cat "$edges"; printf 'irq\tslow\trise\tlate\n'; } > "$out/unread.tsv"

# The tails removed: irq and pkt_det then hold 16 cycles, as in release 1.1.
mkdir -p "$out/sixteen_rtl" "$out/quiet_rtl"
cp rtl/*.sv "$out/sixteen_rtl/"
cp rtl/*.sv "$out/quiet_rtl/"
make_copy sixteen_rtl/irq_ctrl.sv rtl/irq_ctrl.sv \
  "s/if (irq_hold == 4'd0 \&\& irq_tail)/if (irq_hold == 4'd0)/; s/if (pkt_hold == 4'd0 \&\& pkt_tail)/if (pkt_hold == 4'd0)/"
grep -q '_tail) begin' "$out/sixteen_rtl/irq_ctrl.sv" && { echo "WRONG: a tail is left in the 16-cycle copy"; bad=1; }
make_copy quiet_rtl/irq_ctrl.sv rtl/irq_ctrl.sv "s/assign irq_request = .*/assign irq_request = 1'b0;/"

# release 1.1's RTL, which has no IRQ_LOW
mkdir -p "$out/release_1_1"
git archive 06195bc rtl | tar -x -C "$out/release_1_1" || { echo "WRONG: release 1.1's RTL is not in the history"; bad=1; }

# pending lists, each the project's list with one row added
{ cat "$pending"; echo "pin_pulse.peafowl_chip.irq  held 17 cycles, yet listed"; } > "$out/stale_row"
{ cat "$pending"; echo "pin_pulse.peafowl_chip.irq  16 cycles at the register"
  echo "pin_pulse.peafowl_chip.pkt_det  16 cycles at the register"; } > "$out/sixteen_rows"
{ cat "$pending"; echo "pin_pulse.peafowl_chip.irq"; } > "$out/bare_row"
{ cat "$pending"; echo "pin_pulse.peafowl_chip.irq_pin  no such pad"; } > "$out/bad_pad_row"
{ cat "$pending"; echo "pin_pulse.peafowl_chip_eco1.pkt_det  a level that is gone"; } > "$out/old_level_row"

check="python3 scripts/irq_hold_check.py"

# the head: both pins met in both settings
start head $check --level peafowl_chip --rtl rtl --settings 0,1 --edges "$edges" --pending "$pending"

# short pulses and stale rows
start stale_row $check --level peafowl_chip --rtl rtl --settings 0,1 --edges "$edges" --pending "$out/stale_row"
start late_rise $check --level peafowl_chip --rtl rtl --settings 0 --edges "$out/late_rise.tsv" --pending "$pending"
start sixteen $check --level peafowl_chip --rtl "$out/sixteen_rtl" --settings 0,1 --edges "$edges" --pending "$pending"
start sixteen_listed $check --level peafowl_chip --rtl "$out/sixteen_rtl" --settings 0,1 --edges "$edges" \
  --pending "$out/sixteen_rows"

# cannot run
start bare_row $check --level peafowl_chip --rtl rtl --settings 0 --edges "$edges" --pending "$out/bare_row"
start bad_pad_row $check --level peafowl_chip --rtl rtl --settings 0 --edges "$edges" --pending "$out/bad_pad_row"
start old_level_row $check --level peafowl_chip --rtl rtl --settings 0 --edges "$edges" --pending "$out/old_level_row"
start old_level $check --level peafowl_chip_eco1 --rtl rtl --settings 0 --edges "$edges" --pending "$pending"
start no_pending $check --level peafowl_chip --rtl rtl --settings 0 --edges "$edges" --pending "$out/none"
start no_level $check --rtl rtl --settings 0 --edges "$edges"
start no_edges $check --level peafowl_chip --rtl rtl --edges "$out/none.tsv"
start unread_edges $check --level peafowl_chip --rtl rtl --edges "$out/unread.tsv"
start no_pulses $check --level peafowl_chip --rtl "$out/quiet_rtl" --settings 0 --edges "$edges"
start no_irq_low $check --level peafowl_chip --rtl "$out/release_1_1/rtl" --settings 1 --edges "$edges"
wait

expect head 0
needs head '^irq IRQ_LOW=1 slow: [0-9]+ low pulses, shortest 17 cycles, .*: met$'
needs head '^pkt_det IRQ_LOW=0 slow: [0-9]+ high pulses, shortest 17 cycles, .*: met$'
needs head '^IRQ PIN PASS peafowl_chip: irq met, pkt_det met \(160 ns at the pin, IRQ_LOW 0,1, slow and fast\)$'

expect stale_row 1
needs stale_row '^irq: 168\.[0-9]+ ns .* lists pin_pulse\.peafowl_chip\.irq: stale row, remove it$'
expect late_rise 1
needs late_rise '^irq IRQ_LOW=0 slow: .*: short$'
needs late_rise '^irq: .*: missed, .* has no row pin_pulse\.peafowl_chip\.irq$'
expect sixteen 1
needs sixteen '^irq IRQ_LOW=1 slow: [0-9]+ low pulses, shortest 16 cycles, .* short of 160 ns: short$'
needs sixteen '^irq: 158\.[0-9]+ ns .*: missed, .* has no row pin_pulse\.peafowl_chip\.irq$'
needs sixteen '^pkt_det: 158\.9[0-9]+ ns .*: missed, .* has no row pin_pulse\.peafowl_chip\.pkt_det$'
needs sixteen '^IRQ PIN FAIL peafowl_chip: irq missed, pkt_det missed '
expect sixteen_listed 0
needs sixteen_listed '^IRQ PIN PASS peafowl_chip: irq listed miss, pkt_det listed miss '

expect bare_row 2
needs bare_row '^irq_hold_check: cannot run: cannot read line [0-9]+ of '
expect bad_pad_row 2
needs bad_pad_row '^irq_hold_check: cannot run: cannot read line [0-9]+ of .*irq_pin'
expect old_level_row 2
needs old_level_row '^irq_hold_check: cannot run: cannot read line [0-9]+ of .*peafowl_chip_eco1'
expect old_level 2
needs old_level 'needs --level, one of peafowl_chip$'
expect no_pending 2
expect no_level 2
expect no_edges 2
needs no_edges 'no edge file'
expect unread_edges 2
needs unread_edges 'cannot read line'
expect no_pulses 2
needs no_pulses 'irq has no high pulse'
expect no_irq_low 2
needs no_irq_low 'iverilog failed'

exit $bad
