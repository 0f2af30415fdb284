#!/usr/bin/env bash
# Hand-off views read as a chip would
set -uo pipefail

# Arguments: views folder, work folder, and --bad, which reads an abstract that lost one pin
views=$1
work=$2
bad=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
top=${CDP_TOP:-sardoal_cdp}
lef=$views/$top.lef
mkdir -p "$work"
summary=$work/read_views.txt

# Drop one pin for the bad case
if [ "$bad" = --bad ]; then
  work=$work/bad
  mkdir -p "$work"
  summary=$work/read_views.txt
  awk '/^  PIN single_valid$/ {skip = 1} !skip {print} /^  END single_valid$/ {skip = 0}' "$views/$top.lef" > "$work/$top.lef"
  lef=$work/$top.lef
fi

# Read the abstract and the three timing views
CDP_VIEWS=$views CDP_LEF=$lef CDP_WORK=$work openroad -no_splash -exit "$root/scripts/read_views.tcl" > "$work/read_views.log" 2>&1
status=$?
{
  echo "Fresh OpenROAD session: technology LEF, $lef and the sampler's LEF, the three Liberty views of"
  echo "$views with the sampler's min and max views, and a top (chip_top.v) that holds both blocks, the"
  echo "sampler driving clk and smp_word, every other port of $top at the top's pins."
  echo
  grep "^read views" "$work/read_views.log"
  grep -E "^(Error|\[ERROR|\[WARNING)" "$work/read_views.log"
} > "$summary"

# Check that the memories are in the GDS
if [ "$bad" != --bad ]; then
  python3 "$root/scripts/gds_memories.py" "$views/$top.gds" --top "$top" >> "$summary" 2>&1 || status=1
fi
cat "$summary"
if [ $status -ne 0 ]; then
  echo "read views: FAIL, see $work/read_views.log"
  exit 1
fi
