#!/usr/bin/env bash
# Four-state reset check of the chip's RTL in Icarus, optionally on another RTL folder
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
work=${RESET_X_WORK:-$root/build/reset_x}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "reset_x_sim: $tool is not on PATH"; exit 2; }
done
[ -d "${PDK_ROOT:-}" ] || { echo "reset_x_sim: PDK_ROOT is not set to the kit"; exit 2; }
[ -f "$rtl/peafowl_pkg.sv" ] || { echo "reset_x_sim: no peafowl_pkg.sv in $rtl"; exit 2; }
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$work"
rm -f "$work"/*.vvp "$work"/*.log

# kit cells in the RTL: the clock mux and the scan input gates
python3 "$root/scripts/liberty_models.py" "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  "$work/sg13g2_mux2_2.v" --cells sg13g2_mux2_2 sg13g2_and2_1 > "$work/models.log" || { cat "$work/models.log"; exit 2; }

# RTL in a form that Icarus builds
python3 "$root/scripts/icarus_rtl.py" "$rtl" "$work/rtl" || exit 2

sources=("$work/rtl/peafowl_pkg.sv")
for file in "$work"/rtl/*.sv; do
  [ "$(basename "$file")" = peafowl_pkg.sv ] || sources+=("$file")
done
sources+=("$work/sg13g2_mux2_2.v" "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$root/tests/reset/reset_x_tb.sv")

if ! iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$work/reset_x.vvp" "${sources[@]}" > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  echo "reset_x_sim: Icarus could not build the bench"
  exit 2
fi

# functional and test mode
status=0
for mode in 0 1; do
  vvp -n "$work/reset_x.vvp" "+test_mode=$mode" > "$work/sim_$mode.log" 2>&1 || true
  grep "^RESET" "$work/sim_$mode.log" || true
  if ! grep -q "^RESET PASS" "$work/sim_$mode.log"; then
    grep -q "^RESET FAIL" "$work/sim_$mode.log" || { tail -5 "$work/sim_$mode.log"; echo "reset_x_sim: no result"; exit 2; }
    status=1
  fi
done
exit $status
