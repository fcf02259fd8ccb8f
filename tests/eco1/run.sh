#!/usr/bin/env bash
# scripts/eco1_nets.py on small netlists: functions found root first, a wrong decode, unreadable inputs
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/eco1_nets
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if [ ! -s "$liberty" ]; then
  echo "FAIL: no typical Liberty at $liberty (set FLOW_HOME to the flow directory)"
  echo "eco1_nets: 0 passed, 1 failed"
  exit 1
fi

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# padded netlists
for name in good wrong_decode missing_register; do
  if ! python3 $cases/pad_netlist.py $cases/$name.v "$scratch/$name.v"; then
    echo "FAIL: $name.v could not be padded"
    echo "eco1_nets: 0 passed, 1 failed"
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
  python3 scripts/eco1_nets.py "$netlist" "$liberty" "$scratch/$name.tcl" > "$scratch/$name.out" 2>&1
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
# The buffered copies of sel4 carry fewer loads than their root, and net1207 (two buffers
# down) sorts ahead of net8470 by name, so a listing by loads or by name alone fails here.
run good 0 "$scratch/good.v"
sel4=$(sed -n 's/^set eco1_net(sel4) //p' "$scratch/good.tcl" 2> /dev/null | grep -o '{[^{} ]* ' | tr -d '{ ' | paste -sd ' ')
if [ "$(tr ' ' '\n' <<< "$sel4" | sort | paste -sd ' ')" != "_14437_ net1207 net8470" ]; then
  problem "sel4 is '$sel4', wanted the nor2 output and its two buffered copies"
elif [ "$sel4" != "_14437_ net8470 net1207" ]; then
  problem "sel4 is not root first: '$sel4'"
fi
has_line "$scratch/good.tcl" 'set eco1_net(sel4) {{_14437_ 3 sg13g2_nor2_1} {net8470 2 sg13g2_buf_1} {net1207 1 sg13g2_buf_2}}'
has_line "$scratch/good.tcl" 'set eco1_net(write_irq_enable_n) {{_11263_ 3 sg13g2_nand2_1}}'
has_line "$scratch/good.tcl" 'set eco1_net(rd_req_n) {{_05412_ 1 sg13g2_xnor2_1}}'
has_line "$scratch/good.tcl" 'set eco1_net(sym_rd_valid) {{u_core.sym_rd_valid 3 sg13g2_sdfrbpq_1} {net11464 1 sg13g2_buf_1}}'
has_line "$scratch/good.tcl" 'set eco1_net(irq) {{irq_out 3 sg13g2_sdfrbpq_1} {irq 0 sg13g2_buf_2}}'
has_line "$scratch/good.tcl" 'set eco1_net(irq_n) {{_13718_ 1 sg13g2_inv_1}}'
verdict good "sel4 on _14437_ then net8470 and net1207, the other required functions on their nets"

# decode that also selects 0x8004
# Only sel4 is held to be missing here. The write enable built on this decode can still be
# reported, because 0x8004 is a single vector and write_valid there is random in both runs.
run wrong_decode 1 "$scratch/wrong_decode.v"
has_line "$scratch/wrong_decode.tcl" 'set eco1_net(sel4) {}'
has_match "$scratch/wrong_decode.out" '^eco1_nets: no net for sel4( |$)'
verdict wrong_decode "no net for sel4, exit 1"

# unreadable inputs
run missing_register 2 "$scratch/missing_register.v"
has_line "$scratch/missing_register.out" 'eco1_nets: registers not found: read_sync'
[ -e "$scratch/missing_register.tcl" ] && problem "a net file was written"
verdict missing_register "read_sync named, exit 2"

run empty 2 "$scratch/empty.v"
has_line "$scratch/empty.out" "eco1_nets: only 0 instances read from $scratch/empty.v"
verdict empty "no instances, exit 2"

run absent 2 "$scratch/absent.v"
verdict absent "no netlist file, exit 2"

echo "eco1_nets: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
