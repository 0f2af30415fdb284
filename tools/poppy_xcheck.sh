#!/usr/bin/env bash
# Four-state reset check in the simulator
#
# usage: tools/poppy_xcheck.sh [--bad]   (--bad leaves the core reset unknown, which the check must catch)
set -u
cd "$(dirname "$0")/.."
out=build/xcheck
mkdir -p "$out"
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Sources: the RTL, the kit's SRAM models, the clock-gate model and the check's bench
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$out/files.f"
for model in RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v \
             RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
  echo "$sram/$model" >> "$out/files.f"
done
echo tb/cells/sg13g2_slgcp_1.sv >> "$out/files.f"
echo tests/xcheck/tb_xcheck.sv >> "$out/files.f"

plus=""
[ "${1:-}" = "--bad" ] && plus="+skip_core_reset"
echo "xcheck: four-state simulation from unknown registers"
poppy sim -f "$out/files.f" --top tb_xcheck --timescale 1ns/1ps --threads 4 --seed 1 $plus > "$out/run${plus}.log" 2>&1
status=$?
grep '^xcheck' "$out/run${plus}.log" | head -20
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/run${plus}.log"; then
  tail -5 "$out/run${plus}.log"
  echo "xcheck: FAIL"
  exit 1
fi
echo "xcheck: pass"
