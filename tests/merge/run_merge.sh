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

# Build
echo "building the merger bench in $build"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wall -Wno-fatal \
  --top-module tb_merge --Mdir "$build/obj" -o tb_merge \
  "$merge" "$root/tests/merge/tb_merge.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "FAIL: build failed"
  exit 1
}
grep '%Warning' "$build/build.log" | grep -v 'tb_merge.sv' || true

# Run
echo "running with seed $seed"
status=0
"$build/obj/tb_merge" "+seed=$seed" | tee "$build/run.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$build/run.log"; then
  echo "merger bench FAILED"
  exit 1
fi
echo "merger bench passed"
