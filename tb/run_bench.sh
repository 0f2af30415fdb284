#!/usr/bin/env bash
# Build and run the top-level testbench
#
# usage: tb/run_bench.sh [--four-state] [TEST ...]
#   With no TEST every test of the design's bench runs on its own. A TEST such as chain+trim runs both tests in one
#   simulation, as the sign-off's runs do. --four-state runs the same tests in the four-state simulator. BENCH_OUT
#   moves the output, and DESIGN_JSON=design16.json builds the bench of the sixteen-lane derivative.
set -u

cd "$(dirname "$0")/.."
design=${DESIGN_JSON:-design.json}
period_ns=7.35
out=${BENCH_OUT:-build/bench}

four_state=0
tests=""
for arg in "$@"; do
  case "$arg" in
    --four-state) four_state=1 ;;
    -h|--help) sed -n '4,7p' "$0"; exit 0 ;;
    *) tests="$tests $arg" ;;
  esac
done
# collect the sources: the design's RTL, bench and defines, the kit's SRAM models and the clock-gate cell
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
python3 - "$design" "$out/sources.f" "$sram_dir" "$out/tests" <<'PY' || exit 2
import json, os, sys
source, listing, sram, test_list = sys.argv[1:]
design = json.load(open(source))
bench = design["bench"]
files = list(design["files"])
for name in ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
             "RM_IHPSG13_1P_256x16_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]:
    files.append(os.path.join(sram, name))
files.append("tb/cells/sg13g2_slgcp_1.sv")
files += bench["files"]
missing = [f for f in files if not os.path.isfile(f)]
if missing:
    sys.exit("missing sources: " + " ".join(missing))
defines = bench.get("defines") or []
if isinstance(defines, dict):
    defines = [f"{name}={value}" for name, value in defines.items()]
lines = [f"+define+{name}" for name in defines] + [os.path.abspath(f) for f in files]
open(listing, "w").write("\n".join(lines) + "\n")

# every test of the runs, in their order
tests = []
for entry in bench["plusargs"]:
    for word in entry.split():
        if word.startswith("+test="):
            tests += [name for name in word[len("+test="):].split("+") if name not in tests]
open(test_list, "w").write(" ".join(tests) + "\n")
PY
[ -n "$tests" ] || tests=$(cat "$out/tests")

if [ "$four_state" = 1 ]; then
  exec "${FOUR_STATE_BENCH:?run it as make bench-four-state}" "$out/sources.f" $tests
fi

# build
echo "building the bench in $out/obj"
start=$(date +%s)
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_sardoal_cdp -Mdir "$out/obj" -f "$out/sources.f" > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/Vtb_sardoal_cdp" ]; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# run each test
passed=0
failed=0
for test in $tests; do
  log="$out/$test.log"
  begin=$(date +%s.%N)
  "$out/obj/Vtb_sardoal_cdp" +test=$test +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  verdict=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-13s %6.2f s  %s\n" "$test" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "FAIL %-13s %6.2f s  %s\n" "$test" "$seconds" "$(grep -m1 'BENCH FAIL\|ERROR' "$log" || echo "exit $status")"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
