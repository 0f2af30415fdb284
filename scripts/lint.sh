#!/usr/bin/env bash
# RTL lint
set -u
cd "$(dirname "$0")/.."

out=build/lint
mkdir -p "$out"
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Collect the RTL and the kit models that it instantiates
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
models=("$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" tb/cells/sg13g2_slgcp_1.sv)

# Lint at every lane count the RTL allows
status=0
for lanes in 12 14 16; do
  echo "lint: LANES=$lanes"
  verilator --lint-only -Wall -Wno-fatal --timing --top-module sardoal_cdp -GLANES=$lanes \
    scripts/lint_waivers.vlt "${models[@]}" "${rtl[@]}" > "$out/lanes$lanes.log" 2>&1
  # Keep only the findings in the project's own files
  grep -E '^%(Warning|Error)' "$out/lanes$lanes.log" | grep -v -e "$sram" -e 'tb/cells/' > "$out/lanes$lanes.findings"
  count=$(wc -l < "$out/lanes$lanes.findings")
  if [ "$count" -ne 0 ]; then
    cat "$out/lanes$lanes.findings"
    status=1
  fi
  echo "lint: LANES=$lanes, $count findings"
done
exit $status
