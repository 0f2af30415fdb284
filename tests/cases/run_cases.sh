#!/usr/bin/env bash
# Bad inputs that the project's own checks must catch
set -uo pipefail

# A placed build in CDP_BUILD_DIR, the flow's make command in CDP_ORFS, the top in CDP_TOP
# Each case must make its check fail with the message that the case names.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$CDP_BUILD_DIR
out=$build/cases
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

record() {
  local name=$1 ok=$2 detail=$3
  if [ "$ok" = yes ]; then
    echo "case $name: caught ($detail)"
    passed=$((passed + 1))
  else
    echo "case $name: NOT caught ($detail)"
    failed=$((failed + 1))
  fi
}

# Floorplan check on altered layouts
for case in "$here"/floorplan_*.py; do
  name=$(basename "$case" .py)
  echo "case $name: running"
  if ! expect=$(python3 "$here/apply_case.py" "$case" "$build/placed.def" "$out/$name.def"); then
    record "$name" no "the case could not be applied"
    continue
  fi
  python3 "$root/scripts/check_floorplan.py" --def "$out/$name.def" --config "$root/flow/config.mk" > "$out/$name.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep "FAIL" "$out/$name.log" | grep -qF "$expect"; then
    record "$name" yes "$expect"
  else
    record "$name" no "exit $status, expected: $expect"
  fi
done

# Flow gates on bad constraints and a broken layout
run_gates() {
  local name=$1 sdc=$2 script=$3 expect=$4
  echo "case $name: running"
  mkdir -p "$out/$name"
  CDP_CASE=$script CDP_OUT=$out/$name \
    eval "$CDP_ORFS run CDP_SDC=$sdc RUN_SCRIPT=$root/flow/gates.tcl RUN_LOG_NAME_STEM=$name" > "$out/$name.log" 2>&1
  if [ -f "$out/$name/gates.result" ] && ! grep -qx PASS "$out/$name/gates.result" && grep -q "gates: FAIL.*$expect" "$out/$name.log"; then
    record "$name" yes "$expect"
  else
    record "$name" no "expected: $expect"
  fi
}
sdc=$root/constraints/sardoal_cdp.sdc
run_gates gates_unmatched "$here/gates_unmatched.sdc" "" "match nothing"
run_gates gates_unconstrained "$here/gates_unconstrained.sdc" "" "check_setup reports gaps"
run_gates gates_macro_overlap "$sdc" "$here/gates_macro_overlap.tcl" "overlaps"
run_gates gates_supply_open "$sdc" "$here/gates_supply_open.tcl" "supply pins unconnected"

# Equivalence on an altered netlist
name=equivalence_bad_netlist
echo "case $name: running"
if expect=$(python3 "$here/apply_case.py" "$here/$name.py" "$build/placed.v" "$out/$name.v"); then
  $CDP_PROVE "$CDP_TOP" "$build/synth/files.f" "$out/$name.v" "$build/synth/stages" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -qF "$expect" "$out/$name.log"; then
    record "$name" yes "$expect"
  else
    record "$name" no "exit $status, expected: $expect"
  fi
else
  record "$name" no "the case could not be applied"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
