#!/usr/bin/env bash
# scripts/eco2_nets.py on small netlists: functions found root first, a wrong decode, unreadable inputs
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/eco2_nets
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if [ ! -s "$liberty" ]; then
  echo "FAIL: no typical Liberty at $liberty (set FLOW_HOME to the flow directory)"
  echo "eco2_nets: 0 passed, 1 failed"
  exit 1
fi

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# padded netlists
for name in good wrong_decode missing_register; do
  if ! python3 tests/cases/eco1_nets/pad_netlist.py $cases/$name.v "$scratch/$name.v"; then
    echo "FAIL: $name.v could not be padded"
    echo "eco2_nets: 0 passed, 1 failed"
    exit 1
  fi
done
cp $cases/empty.v "$scratch/empty.v"

# Each check appends to problems, and verdict prints one line for the case.
problems=""
problem() { problems="${problems:+$problems; }$*"; }

run() {
  local name=$1 want=$2 netlist=$3 got
  problems=""
  python3 scripts/eco2_nets.py "$netlist" "$liberty" "$scratch/$name.tcl" > "$scratch/$name.out" 2>&1
  got=$?
  [ "$got" -eq "$want" ] || problem "exit $got, wanted $want"
}

has_line() {
  grep -sqxF -- "$2" "$1" || problem "no line '$2' in $(basename "$1")"
}

has_match() {
  grep -sqE -- "$2" "$1" || problem "no line matching '$2' in $(basename "$1")"
}

verdict() {
  local name=$1 summary=$2
  if [ -z "$problems" ]; then
    echo "ok: $name: $summary"
    passed=$((passed + 1))
  else
    echo "FAIL: $name: $problems"
    sed 's/^/    /' "$scratch/$name.out"
    failed=$((failed + 1))
  fi
}

# good netlist
# The pad buffer net11177 has one load against three on pkt_det_out and also sorts first by
# name, so a listing by loads or by name alone puts the buffer ahead of the register.
run good 0 "$scratch/good.v"
detect=$(sed -n 's/^set eco2_net(pkt_det) //p' "$scratch/good.tcl" 2> /dev/null | grep -o '{[^{} ]* ' | tr -d '{ ' | paste -sd ' ')
if [ "$(tr ' ' '\n' <<< "$detect" | sort | paste -sd ' ')" != "net11177 pkt_det_out" ]; then
  problem "pkt_det is '$detect', wanted the register output and its pad buffer"
elif [ "$detect" != "pkt_det_out net11177" ]; then
  problem "pkt_det is not root first: '$detect'"
fi
has_line "$scratch/good.tcl" 'set eco2_net(pkt_det) {{pkt_det_out 3 sg13g2_sdfrbpq_1} {net11177 1 sg13g2_buf_2}}'
has_line "$scratch/good.tcl" 'set eco2_net(pkt_det_n) {{_05163_ 5 sg13g2_inv_1}}'
has_line "$scratch/good.tcl" 'set eco2_net(pkt_hold_zero) {{_05166_ 1 sg13g2_nor3_1}}'
has_line "$scratch/good.tcl" 'set eco2_net(pkt_hold_nonzero) {}'
verdict good "pkt_det on pkt_det_out then net11177, pkt_det_n on _05163_, pkt_hold_zero on _05166_"

# zero decode without pkt_hold[3]
run wrong_decode 1 "$scratch/wrong_decode.v"
has_line "$scratch/wrong_decode.tcl" 'set eco2_net(pkt_hold_zero) {}'
has_line "$scratch/wrong_decode.tcl" 'set eco2_net(pkt_det_n) {{_05163_ 5 sg13g2_inv_1}}'
has_line "$scratch/wrong_decode.out" 'eco2_nets: no net for pkt_hold_zero'
verdict wrong_decode "no net for pkt_hold_zero, exit 1"

# unreadable inputs
run missing_register 2 "$scratch/missing_register.v"
has_line "$scratch/missing_register.out" "eco2_nets: registers not found: ('pkt_hold', 2)"
[ -e "$scratch/missing_register.tcl" ] && problem "a net file was written"
verdict missing_register "pkt_hold[2] named, exit 2"

run empty 2 "$scratch/empty.v"
has_line "$scratch/empty.out" "eco2_nets: only 0 instances read from $scratch/empty.v"
verdict empty "no instances, exit 2"

run absent 2 "$scratch/absent.v"
has_match "$scratch/absent.out" '^eco2_nets: .*No such file'
[ -e "$scratch/absent.tcl" ] && problem "a net file was written"
verdict absent "no netlist file, exit 2"

echo "eco2_nets: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
