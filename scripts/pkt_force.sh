#!/usr/bin/env bash
# The pkt_det hold, cycle by cycle, at RTL
#
#   scripts/pkt_force.sh [OUT]        (default build/pkt_force)
#
# The sign-off command refuses a bench that reaches inside the design, so the run that forces
# the detection flag at irq_ctrl's input in every cycle of the hold and of the tail stands
# behind PEAFOWL_PKT_FORCE in the bench. This script builds it (Verilator, with the kit's
# SRAM models, pad cells as wires and scripts/liberty_models.py's models of the two standard
# cells in the RTL) and runs test pkt_force twice:
#   - on rtl/: it must end with BENCH PASS;
#   - on a copy whose pkt_det register ignores its tail, and so holds 16 cycles: the run must
#     report a BENCH FAIL.
# Exit 0 when both hold, 1 when either does not, 2 when it can't run.
set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/pkt_force}
src=.
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${PROBE_THREADS:-4}

command -v verilator >/dev/null || { echo "pkt_force: verilator is not installed" >&2; exit 2; }
[ -f $src/rtl/irq_ctrl.sv ] && [ -f $src/tb/peafowl_tb.sv ] \
  || { echo "pkt_force: no RTL or bench in $src" >&2; exit 2; }
grep -q 'PEAFOWL_PKT_FORCE' $src/tb/peafowl_tb.sv || { echo "pkt_force: the bench has no PEAFOWL_PKT_FORCE block" >&2; exit 2; }
models=()
for name in RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
            RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  [ -f $sram/$name.v ] || { echo "pkt_force: no SRAM model $sram/$name.v" >&2; exit 2; }
  models+=($sram/$name.v)
done
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/peafowl_chip.json"))["files"]))') \
  || { echo "pkt_force: designs/peafowl_chip.json unreadable" >&2; exit 2; }
bench="$src/tb/peafowl_spi_host.sv $src/tb/peafowl_sample_source.sv $src/tb/peafowl_tb.sv"
rm -rf "$out"
mkdir -p "$out"
# kit cells in the RTL: the clock mux and the scan input gates, zero-delay from Liberty
python3 scripts/liberty_models.py $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  "$out/cells.v" --cells sg13g2_mux2_2 sg13g2_and2_1 > "$out/cells.log" 2>&1 \
  || { cat "$out/cells.log"; echo "pkt_force: no cell models" >&2; exit 2; }
models+=("$out/cells.v")
# Pad cells as wires: the kit's own pad models drive their input pad pin, which Verilator
# refuses.
cat > "$out/pads.v" <<'PADS'
module sg13g2_IOPadIn(output wire p2c, input wire pad); assign p2c = pad; endmodule
module sg13g2_IOPadOut16mA(output wire pad, input wire c2p); assign pad = c2p; endmodule
module sg13g2_IOPadInOut16mA(inout wire pad, output wire p2c, input wire c2p, input wire c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule
module sg13g2_IOPadIOVdd(); endmodule
module sg13g2_IOPadIOVss(); endmodule
module sg13g2_IOPadVdd(); endmodule
module sg13g2_IOPadVss(); endmodule
PADS
models+=("$out/pads.v")

# build NAME RTL_DIR: the bench with the forced run over the RTL in RTL_DIR
build() {
  local name=$1 dir=$2 files=()
  for file in $rtl; do files+=("$dir/$(basename "$file")"); done
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DPEAFOWL_PKT_FORCE \
    --Mdir "$out/$name" --binary -j "$threads" --output-groups "$threads" --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module peafowl_tb -o bench \
    -I$src/tb -I"$dir" "${models[@]}" "${files[@]}" $bench > "$out/$name.build.log" 2>&1
}

# run NAME: test pkt_force, from the project's root
run() {
  local name=$1
  timeout 600 "$out/$name/bench" +verilator+seed+1 +test=pkt_force +period_ns=10 > "$out/$name.log" 2>&1
}

# the faulty copy: pkt_det takes the flag at the end of its count, without the tail cycle
mkdir -p "$out/faulty_rtl"
cp $src/rtl/*.sv "$out/faulty_rtl/"
sed -i 's/end else if (pkt_hold == 4.d0 \&\& pkt_tail) begin/end else if (pkt_hold == 4'"'"'d0) begin/' "$out/faulty_rtl/irq_ctrl.sv"
if cmp -s $src/rtl/irq_ctrl.sv "$out/faulty_rtl/irq_ctrl.sv"; then
  echo "pkt_force: the faulty copy could not be made (irq_ctrl.sv has no pkt_det tail condition)" >&2
  exit 2
fi

# both builds side by side
build design $src/rtl &
design_pid=$!
build faulty "$out/faulty_rtl" &
faulty_pid=$!
wait $design_pid
design_rc=$?
wait $faulty_pid
faulty_rc=$?
for name in design faulty; do
  rc_name=${name}_rc
  if [ "${!rc_name}" -ne 0 ]; then
    tail -n 20 "$out/$name.build.log"; echo "pkt_force: the $name bench did not build" >&2; exit 2
  fi
done

failed=0
# the design RTL
run design
rc=$?
if [ $rc -eq 0 ] && grep -q '^BENCH PASS' "$out/design.log" && ! grep -q 'BENCH FAIL' "$out/design.log"; then
  echo "pkt_force: design RTL: pass"
else
  grep 'BENCH FAIL' "$out/design.log" | head -n 5
  echo "pkt_force: design RTL: FAIL (exit $rc, see $out/design.log)"
  failed=1
fi

# the faulty copy
run faulty
if grep -q 'BENCH FAIL pkt_force' "$out/faulty.log"; then
  echo "pkt_force: faulty copy: caught ($(grep -m1 'BENCH FAIL pkt_force' "$out/faulty.log" | cut -c1-160))"
else
  echo "pkt_force: faulty copy: FAIL, the run did not report it (see $out/faulty.log)"
  failed=1
fi
[ $failed -eq 0 ] && echo "pkt_force: pass"
exit $failed
