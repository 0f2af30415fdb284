#!/bin/bash
# Pair path unit bench
# Usage: run_pair_path.sh [--mutant]. With --mutant the bench runs against a copy of the frame queue that borrows
# the last pair of a one-pair next frame, and it must end in FAIL.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/pair_path
queue=$root/rtl/cdp_pair_queue.sv
seed=${SEED:-1}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Make the broken copy
if [ "${1:-}" = "--mutant" ]; then
  build=$build/mutant
  mkdir -p "$build"
  sed 's/assign borrow = ~head_two & next_two;/assign borrow = ~head_two \& (|next_pending);/' "$queue" > "$build/cdp_pair_queue.sv"
  if cmp -s "$queue" "$build/cdp_pair_queue.sv"; then
    echo "FAIL: the mutant edit did not apply"
    exit 2
  fi
  queue=$build/cdp_pair_queue.sv
  echo "mutant: $queue"
fi
mkdir -p "$build"

# Build and run
if [ -z "${UNIT_SIM:-}" ]; then
  echo "FAIL: no simulator given, run it as make pair-bench"
  exit 1
fi
echo "running the pair path bench in $build with seed $seed"
status=0
$UNIT_SIM "$build" tb_pair_path \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$root/tb/cells/sg13g2_slgcp_1.sv" \
  "$root/rtl/cdp_clock_gate.sv" "$root/rtl/cdp_sram_1p256x64.sv" "$root/rtl/cdp_sram_1p256x16.sv" \
  "$queue" "$root/rtl/cdp_pair_buf.sv" "$root/rtl/cdp_hist.sv" \
  "$root/tests/pair_path/tb_pair_path.sv" -- "+seed=$seed" > "$build/bench.log" 2>&1 || status=$?
grep -v 'timing check' "$build/bench.log" | tail -n 40
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$build/bench.log"; then
  echo "pair path bench FAILED"
  exit 1
fi
echo "pair path bench passed"
