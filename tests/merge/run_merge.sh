#!/bin/bash
# Merger unit bench
# Usage: run_merge.sh [--mutant]. With --mutant the bench runs against a copy of the merger whose keys lose the lap bit, and it must end in FAIL.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/merge
merge=$root/rtl/cdp_merge.sv
seed=${SEED:-1}

# Make the broken copy
if [ "${1:-}" = "--mutant" ]; then
  build=$build/mutant
  mkdir -p "$build"
  sed 's/key\[b\] = {key_lap_q\[b\],/key[b] = {1'"'"'b0,/' "$merge" > "$build/cdp_merge.sv"
  if cmp -s "$merge" "$build/cdp_merge.sv"; then
    echo "FAIL: the mutant edit did not apply"
    exit 2
  fi
  merge=$build/cdp_merge.sv
  echo "mutant: $merge"
fi
mkdir -p "$build"

# Build and run
if [ -z "${UNIT_SIM:-}" ]; then
  echo "FAIL: no simulator given, run it as make merge-bench"
  exit 1
fi
echo "running the merger bench in $build with seed $seed"
status=0
$UNIT_SIM "$build" tb_merge "$merge" "$root/tests/merge/tb_merge.sv" -- "+seed=$seed" > "$build/bench.log" 2>&1 || status=$?
cat "$build/bench.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$build/bench.log"; then
  echo "merger bench FAILED"
  exit 1
fi
echo "merger bench passed"
