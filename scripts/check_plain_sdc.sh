#!/usr/bin/env bash
# Hand-off constraints without the sign-off command
set -uo pipefail

# Arguments: netlist, log folder, then the constraint files, each read in a session of its own
netlist=$1
logs=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$logs"
failed=0

for sdc in "$@"; do
  name=$(basename "$sdc" .sdc)
  log=$logs/plain_$name.log

  # Find any call into the sign-off installation or its helper
  if grep -nE 'signoff|at_mean_arrival|mean_clock_arrival|clock_arrival' "$sdc" > "$log.refs"; then
    echo "plain constraints: FAIL $name names the sign-off helper: $(head -1 "$log.refs")"
    failed=1
  fi

  # Read it with the netlist in a fresh session
  CDP_NETLIST=$netlist CDP_SDC=$sdc sta -no_init -no_splash -exit "$root/scripts/read_plain_sdc.tcl" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -qE '^(Warning|Error)|\[(WARNING|ERROR)' "$log"; then
    grep -E '^(Warning|Error)|\[(WARNING|ERROR)' "$log" | head -3
    echo "plain constraints: FAIL $name, exit $status, see $log"
    failed=1
  else
    echo "plain constraints: $name reads: $(grep '^plain constraints' "$log" | cut -d: -f2-)"
  fi
done
exit $failed
