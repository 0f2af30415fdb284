#!/usr/bin/env bash
# Sampler to block interface check
set -uo pipefail

# Arguments: views folder, work folder, the stepping's constraint file, then --bad or --sampler FOLDER
# --bad regenerates the sampler's view with its early launch 2 ns earlier, which must fail hold.
if [ $# -lt 3 ]; then
  echo "interface check: FAIL usage: interface_check.sh VIEWS WORK SDC [--bad | --sampler FOLDER]"
  exit 1
fi
views=$(realpath -m "$1")
work=$(realpath -m "$2")
sdc=$(realpath -m "$3")
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
sampler=$root/views/sige_sampler
bad=
while [ $# -gt 0 ]; do
  case $1 in
    --bad) bad=yes ;;
    --sampler) sampler=$(realpath -m "${2:?}"); shift ;;
    *) echo "interface check: FAIL unknown option $1"; exit 1 ;;
  esac
  shift
done
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

# Regenerate the sampler's view for the bad case
if [ -n "$bad" ]; then
  work=$work/bad
  rm -rf "$work"
  mkdir -p "$work"
  python3 "$root/views/sige_sampler/generate.py" --out "$work/sige_sampler" --early-shift -2.0 || exit 1
  sampler=$work/sige_sampler
fi
mkdir -p "$work"
summary=$work/interface_check.txt
table=$work/interface_bits.txt

# Check the inputs
for file in "$sdc" "$views/sardoal_cdp.lef" "$sampler/$(basename "$sampler").lef"; do
  if [ ! -s "$file" ]; then
    echo "interface check: FAIL no file $file"
    exit 1
  fi
done

{
  echo "Interface check of $(basename "$sampler") against sardoal_cdp"
  echo "Block views: $views"
  echo "Sampler views: $sampler"
  echo "Constraints: $sdc"
  echo "Each corner in an OpenROAD session of its own, the sampler's min view (early launch) and max view (late"
  echo "launch) with the block's timing view, clk created on the sampler's clk pin at 7.35 ns and propagated."
  echo
} > "$summary"
printf '%-16s %4s %8s %8s %8s %8s %8s %8s\n' corner bit "hold" "hold" "hold" "setup" "setup" "setup" > "$table"
printf '%-16s %4s %8s %8s %8s %8s %8s %8s\n' "" "" launch library slack launch library slack >> "$table"

# One session a corner
status=0
for corner in $corners; do
  echo "interface check: $corner, own session"
  log=$work/interface_$corner.log
  rm -f "$work/interface_$corner.txt"
  CDP_CORNER=$corner CDP_VIEWS=$views CDP_SAMPLER=$sampler CDP_SDC=$sdc CDP_WORK=$work \
    timeout 900 openroad -no_splash -threads 1 -exit "$root/scripts/interface_check.tcl" > "$log" 2>&1
  result=$?
  grep -E "^interface check: $corner (margins|worst (hold|setup) |PASS)|^interface check: FAIL" "$log" | tee -a "$summary"
  grep -E "^(Error|\[ERROR)" "$log" | tee -a "$summary"
  if [ $result -ne 0 ] || ! grep -qx "interface check: $corner PASS" "$log"; then
    grep -q "^interface check: FAIL" "$log" ||
      echo "interface check: FAIL $corner: session ended with status $result and no verdict, see $log" | tee -a "$summary"
    status=1
  fi
  if [ -f "$work/interface_$corner.txt" ]; then
    cat "$work/interface_$corner.txt" >> "$table"
  fi
done

if [ $status -ne 0 ]; then
  echo "interface check: FAIL, see $summary" | tee -a "$summary"
  exit 1
fi
echo "interface check: PASS at $(echo $corners | wc -w) corners, table in $table" | tee -a "$summary"
