#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

# Top, RTL file list, netlist, synthesis stages, output folder
# eqcheck refuses paths through links and inputs in its working folder, so the
# job runs in the real output folder with its inputs one folder below.
top=$1
file_list=$2
netlist=$3
stages=$4
out=$(realpath -m "$5")
here=$(dirname "$(realpath "$0")")
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist; do
  libs+=("$sram/lib/${macro}_slow_1p08V_125C.lib")
done

# Fresh inputs
rm -rf "$out"
mkdir -p "$out/in"
cp -r "$(realpath "$stages")" "$out/in/stages"

# Reference without the scan outputs
echo "eqcheck: writing the reference of $top"
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
mapfile -t sources < "$file_list"
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out --findings "$out/in/ref.findings" \
  -o "$out/in/ref.v" "${sources[@]}" > "$out/ref.log" 2>&1

# Netlist without the scan outputs
echo "eqcheck: removing the scan outputs from the netlist"
python3 "$here/remove_port.py" scan_out "$(realpath "$netlist")" "$out/in/netlist.v"

# Job
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|TOP|$top|g" -e "s|LIBERTY|${liberty%, }|" "$here/eqcheck.yaml" > "$out/job.yaml"
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$out/in/ref.findings"; then
  echo "eqcheck: the reference leaves values open, so its x may take any value"
  sed -i 's/^golden_x: free/golden_x: dont_care/' "$out/job.yaml"
fi

# Proof
echo "eqcheck: proving $(basename "$netlist") against the RTL"
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL (exit $status)"
  exit 1
fi
echo "equivalence: pass"
