#!/usr/bin/env bash
# Scan shift simulation of a layout netlist in the four-state simulator
#
# usage: tools/poppy_scan.sh NETLIST.v DEF [--bad]   (--bad cuts chain 3 in a copy of the netlist, which must fail)
#   CDP_TOP and CDP_CONFIG name the level's top and layout settings (default: the twelve-lane block), and
#   SCAN_OUT moves the output.
set -u
cd "$(dirname "$0")/.."
netlist=$1
def=$2
top=${CDP_TOP:-sardoal_cdp}
config=${CDP_CONFIG:-flow/config.mk}
out=${SCAN_OUT:-build/scan}
mkdir -p "$out"
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Refuse a netlist of another level
if ! grep -q "^module $top " "$netlist"; then
  echo "scan: no module $top in $netlist"
  echo "scan: FAIL"
  exit 1
fi

# Break a chain on request
if [ "${3:-}" = "--bad" ]; then
  python3 - "$netlist" "$out/bad.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
# tie the first cell pin that reads scan_in[3] to 0
text, count = re.subn(r"\(scan_in\[3\]\)", "(1'b0)", text, count=1)
if count == 0:
    sys.exit("scan: no cell reads scan_in[3]")
open(sys.argv[2], "w").write(text)
PY
  netlist=$out/bad.v
fi

# Chain lengths of the placed design
plus=()
while read -r chain length; do
  plus+=("+length$chain=$length")
done < <(python3 scripts/check_floorplan.py --def "$def" --config "$config" 2>/dev/null |
         sed -nE 's/.*chain ([0-9]+) runs from .*: ([0-9]+) flops/\1 \2/p')
if [ ${#plus[@]} -ne 8 ]; then
  echo "scan: found ${#plus[@]} of 8 chains in $def"
  echo "scan: FAIL"
  exit 1
fi

# Sources
{
  if [ "$top" = sardoal_cdp16 ]; then
    echo "+define+SARDOAL_CDP16"
  fi
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  for model in RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v \
               RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
    echo "$sram/$model"
  done
  echo "$netlist"
  echo tests/scan/tb_scan.sv
} > "$out/files.f"

echo "scan: shifting through the chains of $(basename "$netlist")"
poppy sim -f "$out/files.f" --top tb_scan --timescale 1ns/1ps --threads 4 --seed 1 -nospecify "${plus[@]}" \
  > "$out/run.log" 2>&1
status=$?
grep '^scan' "$out/run.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$out/run.log"; then
  grep -m5 -i 'error' "$out/run.log"
  echo "scan: FAIL"
  exit 1
fi
echo "scan: pass"
