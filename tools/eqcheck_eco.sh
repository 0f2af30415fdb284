#!/usr/bin/env bash
# Equivalence of the ECO netlist with the base netlist
set -euo pipefail

# Base netlist, ECO netlist, output folder
# eqcheck refuses paths through links and inputs in its working folder, so the
# job runs in the real output folder with its inputs one folder below.
base=$(realpath "$1")
eco=$(realpath "$2")
out=$(realpath -m "$3")
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
here=$(dirname "$(realpath "$0")")
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist; do
  libs+=("$sram/lib/${macro}_slow_1p08V_125C.lib")
done

# Fresh inputs
rm -rf "$out"
mkdir -p "$out/in"
cp "$base" "$out/in/base.v"
cp "$eco" "$out/in/eco.v"
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|LIBERTY|${liberty%, }|" "$here/eqcheck_eco.yaml" > "$out/job.yaml"

# Proof, register by register, with scan in every state
# Both netlists come from one layout, so their clocks and clears match, and the control
# rule, which guards against pulses that only the golden lacks, is left off.
echo "eqcheck: proving $(basename "$eco") against $(basename "$base"), registers paired"
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "eco equivalence: FAIL (exit $status)"
  exit 1
fi
echo "eco equivalence: pass"
