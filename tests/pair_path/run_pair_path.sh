#!/bin/bash
# Pair path unit bench
# Usage: run_pair_path.sh [--mutant NAME]. With a mutant the bench runs against a broken copy of the frame queue,
# and it must end in FAIL. The mutants:
#   borrow-one      borrows the last pair of a one-pair next frame
#   next-lane11     never counts lane 11 as owning a pair of the next frame
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PAIR_BUILD:-$root/build/pair_path}
queue=$root/rtl/cdp_pair_queue.sv
seed=${SEED:-1}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Make the broken copy
if [ "${1:-}" = "--mutant" ]; then
  mutant=${2:-}
  case "$mutant" in
    borrow-one)
      edit='s/assign borrow = ~head_two & next_two;/assign borrow = ~head_two \& (|next_pending);/' ;;
    next-lane11)
      edit='s/next_pending\[k\] = next_compact & (slot\[1\]\.owners\.partner\[k\] != 4'"'"'(k));/next_pending[k] = next_compact \& (slot[1].owners.partner[k] != 4'"'"'(k)) \& (k != 11);/' ;;
    *)
      echo "FAIL: unknown mutant '$mutant', give borrow-one or next-lane11"
      exit 2 ;;
  esac
  build=$build/mutant_$mutant
  mkdir -p "$build"
  sed "$edit" "$queue" > "$build/cdp_pair_queue.sv"
  if [ "$(diff "$queue" "$build/cdp_pair_queue.sv" | grep -c '^>')" -ne 1 ]; then
    echo "FAIL: the mutant edit did not change exactly one line"
    exit 2
  fi
  queue=$build/cdp_pair_queue.sv
  echo "mutant $mutant: $queue"
  diff "$root/rtl/cdp_pair_queue.sv" "$queue" | grep '^>' || true
elif [ -n "${1:-}" ]; then
  echo "FAIL: unknown option $1"
  exit 2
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
