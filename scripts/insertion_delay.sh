#!/usr/bin/env bash
# Clock insertion delay of a routed revision
set -euo pipefail

# Arguments: DEF, folder of the corner SPEF files, functional constraints, output folder, and --bad,
# which leaves the parasitics out of one corner's session
def=$1
parasitics=$2
sdc=$3
out=$4
bad=${5:-}
root=$(cd "$(dirname "$0")/.." && pwd)
top=${CDP_TOP:-sardoal_cdp}
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
if [ "$bad" = --bad ]; then
  corners=slow_1p08V_125C
  out=$out/bad
fi
mkdir -p "$out"

# One session a corner
for corner in $corners; do
  spef=$parasitics/${top}_$corner.spef
  if [ "$bad" = --bad ]; then
    spef=""
  fi
  echo "insertion delay: reading $corner"
  if ! CDP_CORNER=$corner CDP_DEF=$def CDP_SPEF=$spef CDP_SDC=$sdc CDP_OUT=$out/insertion_$corner.txt \
    openroad -no_splash -threads "${THREADS:-4}" -exit "$root/flow/insertion_delay.tcl" > "$out/insertion_$corner.log" 2>&1; then
    grep -E "^(Error|insertion delay)" "$out/insertion_$corner.log" | tail -3
    echo "insertion delay: FAIL at $corner, see $out/insertion_$corner.log"
    exit 1
  fi
  grep "^insertion delay" "$out/insertion_$corner.log"
done

# Tables for the integration notes
python3 "$root/scripts/insertion_table.py" --sdc "$sdc" "$out"/insertion_*.txt > "$out/insertion_delay.rst"
echo "insertion delay: tables in $out/insertion_delay.rst"
