#!/bin/bash
# APB slave unit bench
# Usage: run_apb.sh. APB_BUILD moves the output.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${APB_BUILD:-$root/build/apb}
mkdir -p "$build"

# Build and run
if [ -z "${UNIT_SIM:-}" ]; then
  echo "FAIL: no simulator given, run it as make apb-bench"
  exit 1
fi
echo "running the APB slave bench in $build"
status=0
$UNIT_SIM "$build" tb_apb \
  "$root/tb/cells/sg13g2_slgcp_1.sv" "$root/rtl/cdp_clock_gate.sv" "$root/rtl/cdp_sync.sv" \
  "$root/rtl/cdp_reset_sync.sv" "$root/rtl/cdp_regs.sv" "$root/rtl/cdp_apb.sv" \
  "$root/tests/apb/tb_apb.sv" > "$build/bench.log" 2>&1 || status=$?
grep -v '^$' "$build/bench.log" | tail -n 40
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$build/bench.log"; then
  echo "APB slave bench FAILED"
  exit 1
fi
echo "APB slave bench passed"
