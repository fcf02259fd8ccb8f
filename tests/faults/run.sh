#!/usr/bin/env bash
# One-line faults of the RTL, each of which a run of the bench must catch at the chip's pins
#
#   tests/faults/run.sh [FAULT ...]     (default: every tests/cases/faults/*.fault)
#
# A fault file names the RTL file, the line, its old text and the new text that replaces it,
# the bench run (plusargs) and the start of the BENCH FAIL line that the run must print. For
# each fault the script copies the RTL, replaces that line, builds the bench over the copy
# with Verilator (the kit's SRAM models, pad cells as wires and scripts/liberty_models.py's
# models of the standard cells in the RTL, as scripts/irq_probe.sh does) and runs it. The
# fault counts as caught only if the run prints the expected BENCH FAIL line.
# The design's own RTL passing the same runs is the bench's step of make chip-function.
# Exit 0 when every fault is caught, 1 when one is not, 2 when a fault can't be applied or
# the bench can't be built or run.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/faults
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
threads=${PROBE_THREADS:-2}

command -v verilator >/dev/null || { echo "faults: verilator is not installed" >&2; exit 2; }
faults=("$@")
[ ${#faults[@]} -gt 0 ] || faults=(tests/cases/faults/*.fault)
[ -f "${faults[0]}" ] || { echo "faults: no fault files" >&2; exit 2; }

models=()
for name in RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
            RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  [ -f $sram/$name.v ] || { echo "faults: no SRAM model $sram/$name.v" >&2; exit 2; }
  models+=($sram/$name.v)
done
rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/peafowl_chip.json"))["files"]))') \
  || { echo "faults: designs/peafowl_chip.json unreadable" >&2; exit 2; }
bench=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/peafowl_chip.json"))["bench"]["files"]))') \
  || { echo "faults: designs/peafowl_chip.json has no bench files" >&2; exit 2; }
rm -rf "$out"
mkdir -p "$out"
python3 scripts/liberty_models.py $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  "$out/cells.v" --cells sg13g2_mux2_2 sg13g2_and2_1 > "$out/cells.log" 2>&1 \
  || { cat "$out/cells.log"; echo "faults: no cell models" >&2; exit 2; }
models+=("$out/cells.v")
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

# field NAME FILE: the text after the key NAME (one space) on its line of a fault file
field() {
  local line
  line=$(grep -m1 "^$1 " "$2") || return 1
  printf '%s' "${line#"$1 "}"
}

missed=0
for fault in "${faults[@]}"; do
  name=$(basename "$fault" .fault)
  file=$(field file "$fault") && line=$(field line "$fault") && old=$(field old "$fault") \
    && new=$(field new "$fault") && run=$(field run "$fault") && expect=$(field expect "$fault") \
    || { echo "faults: $fault lacks one of file, line, old, new, run, expect" >&2; exit 2; }
  [ -f "$file" ] || { echo "faults: $name: no $file" >&2; exit 2; }
  actual=$(sed -n "${line}p" "$file")
  if [ "$actual" != "$old" ]; then
    echo "faults: $name: line $line of $file reads '$actual', not '$old'" >&2
    exit 2
  fi
  dir=$out/$name/rtl
  mkdir -p "$dir"
  cp rtl/*.sv "$dir/"
  NEW=$new LINE=$line python3 -c '
import os, sys
path = sys.argv[1]
lines = open(path).read().split("\n")
lines[int(os.environ["LINE"]) - 1] = os.environ["NEW"]
open(path, "w").write("\n".join(lines))' "$dir/$(basename "$file")"
  if cmp -s "$file" "$dir/$(basename "$file")"; then
    echo "faults: $name: the faulty copy equals $file" >&2
    exit 2
  fi
  files=()
  for f in $rtl; do files+=("$dir/$(basename "$f")"); done
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$out/$name/obj" --binary -j "$threads" --output-groups "$threads" --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module peafowl_tb -o bench \
    -Itb -I"$dir" "${models[@]}" "${files[@]}" $bench > "$out/$name/build.log" 2>&1 \
    || { tail -n 20 "$out/$name/build.log"; echo "faults: $name: the bench did not build" >&2; exit 2; }
  # shellcheck disable=SC2086
  timeout 1200 "$out/$name/obj/bench" +verilator+seed+1 $run > "$out/$name/run.log" 2>&1
  rc=$?
  [ $rc -eq 124 ] && { echo "faults: $name: the run timed out" >&2; exit 2; }
  if grep -qF -- "$expect" "$out/$name/run.log"; then
    echo "faults: $name: caught ($(grep -m1 -F -- "$expect" "$out/$name/run.log"))"
  else
    grep 'BENCH FAIL' "$out/$name/run.log" | head -n 5
    echo "faults: $name: MISSED, no line '$expect' (exit $rc, see $out/$name/run.log)"
    missed=1
  fi
done
[ $missed -eq 0 ] && echo "faults: ${#faults[@]} of ${#faults[@]} caught"
exit $missed
