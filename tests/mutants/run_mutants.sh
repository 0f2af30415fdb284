#!/bin/bash
# Proofs for the mutants that survive the benches
# Usage: run_mutants.sh. MUTANT_EQUIVALENCE names the equivalence tool's hook, which takes
# TOP OUT ORIGINAL MUTANT SOURCE... and exits 0 equivalent, 1 different, 2 no answer.
# Each mutant goes to the equivalence tool first, and the induction proof of prove_mutant.sh runs only where that
# tool gives no answer. The last part runs the same steps on a mutant that changes the ports, which must fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
out=${MUTANT_BUILD:-$root/build/mutants}
export MUTANT_BUILD=$out
mkdir -p "$out"
if [ -z "${MUTANT_EQUIVALENCE:-}" ]; then
  echo "mutant-proofs: FAIL, no equivalence tool given, run it as make mutant-proofs"
  exit 1
fi
proved=0
misses=()
failures=0

# Run one mutant through both steps and print its verdict
# Arguments: mutant name, unit, file, and the sources below the unit
check() {
  local name=$1 unit=$2 file=$3
  shift 3
  local start=$SECONDS status
  echo "== $name: $unit, $file"
  mkdir -p "$out/$name"
  bash "$here/prove_mutant.sh" "$name" --edit-only > "$out/$name.edit.log" 2>&1 || { cat "$out/$name.edit.log"; return 3; }
  status=0
  $MUTANT_EQUIVALENCE "$unit" "$out/$name/equivalence" "$root/$file" "$out/$name/mutant.sv" "$@" || status=$?
  echo "$name: the equivalence tool exits $status after $((SECONDS - start)) s"
  case $status in
    0) return 0 ;;
    1) return 1 ;;
    2) ;;
    *) return 3 ;;
  esac
  status=0
  bash "$here/prove_mutant.sh" "$name" > "$out/$name.proof.log" 2>&1 || status=$?
  grep -E '^(couple_start|proving|\[proof\] (summary: (engine|successful)|DONE)|PROVED|DIFFERS|UNDECIDED)' "$out/$name.proof.log"
  echo "$name: the induction proof exits $status after $((SECONDS - start)) s"
  return $status
}

single=(rtl/cdp_clock_gate.sv rtl/cdp_sram_2p256x32.sv)
regs=(rtl/cdp_clock_gate.sv rtl/cdp_sync.sv)

# cdp_single_buf.sv:269, the bound loads while no record is on its way
check shadow-exact cdp_single_buf rtl/cdp_single_buf.sv "${single[@]}"
case $? in
  0) echo "mutant-proofs: shadow-exact proved equivalent"; proved=$((proved + 1)) ;;
  1) echo "mutant-proofs: FAIL, shadow-exact changes the ports"; failures=$((failures + 1)) ;;
  *) echo "mutant-proofs: FAIL, shadow-exact undecided"; failures=$((failures + 1)) ;;
esac

# cdp_regs.sv:277, the held response reloads in idle cycles
check serve-idle cdp_regs rtl/cdp_regs.sv "${regs[@]}"
case $? in
  0) echo "mutant-proofs: serve-idle proved equivalent"; proved=$((proved + 1)) ;;
  1) echo "mutant-proofs: serve-idle changes ack_rdata at the ports of cdp_regs, listed miss"; misses+=(serve-idle) ;;
  *) echo "mutant-proofs: serve-idle undecided, listed miss"; misses+=(serve-idle) ;;
esac

# The bad input: the bound never loads, so pend_word changes
check shadow-never cdp_single_buf rtl/cdp_single_buf.sv "${single[@]}"
bad=$?
if [ "$bad" -ne 1 ]; then
  echo "mutant-proofs: FAIL, the bad input shadow-never did not fail the proof (exit $bad)"
  failures=$((failures + 1))
else
  echo "mutant-proofs: the bad input fails, as it must"
  status=0
  bash "$here/prove_mutant.sh" shadow-never > "$out/shadow-never.proof.log" 2>&1 || status=$?
  grep -E '^(PROVED|DIFFERS|UNDECIDED)' "$out/shadow-never.proof.log"
  if [ "$status" -ne 1 ]; then
    echo "mutant-proofs: FAIL, the induction proof did not find the bad input's difference (exit $status)"
    failures=$((failures + 1))
  else
    echo "mutant-proofs: the induction proof fails on the bad input, as it must"
  fi
fi

echo "mutant-proofs: $proved proved, listed misses: ${misses[*]:-none}, $failures failures"
[ "$failures" -eq 0 ]
