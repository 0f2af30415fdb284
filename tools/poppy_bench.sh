#!/usr/bin/env bash
# The top-level testbench in the four-state simulator
#
# usage: tools/poppy_bench.sh SOURCES.f TEST...
set -u
cd "$(dirname "$0")/.."
sources=$1
shift
out=build/bench_four_state
mkdir -p "$out"

passed=0
failed=0
for test in "$@"; do
  log="$out/$test.log"
  begin=$(date +%s)
  poppy sim -f "$sources" --top tb_sardoal_cdp --timescale 1ns/1ps --threads 4 --seed 1 -nospecify +test=$test +period_ns=7.35 \
    > "$log" 2>&1
  status=$?
  verdict=$(grep -v '^$' "$log" | grep -E 'BENCH (PASS|FAIL)' | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS $test $(( $(date +%s) - begin )) s"
  else
    failed=$((failed + 1))
    echo "FAIL $test $(( $(date +%s) - begin )) s: $(grep -m1 'BENCH FAIL\|ERROR\|rror' "$log")"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
