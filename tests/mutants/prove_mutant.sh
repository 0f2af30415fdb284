#!/bin/bash
# Sequential proof that a mutant unit acts as the original at its ports
# Usage: prove_mutant.sh NAME [--edit-only]. Prints a line that begins with PROVED, DIFFERS or UNDECIDED, and exits
# 0, 1 or 2. With --edit-only it writes the mutant copy and stops.
# Mutants:
#   shadow-exact    cdp_single_buf.sv:269, shadow_exact with its first term stuck at 1
#   shadow-never    cdp_single_buf.sv:269, its first term stuck at 0, which changes pend_word (the bad input)
#   serve-idle      cdp_regs.sv:277, serve stuck at 1 in the load of the held response
#   serve-side      the same mutant in the register file and APB slave together, as the top wires them
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
name=${1:-}
out=${MUTANT_BUILD:-$root/build/mutants}/$name
depth=${PROOF_DEPTH:-12}
sram_lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cells=("$root/tb/cells/sg13g2_slgcp_1.sv" "$root/rtl/cdp_clock_gate.sv")

# Pick the unit and the edit
macro_lib=""
chparam=""
differ=()
lemmas=""
resets=(in_rst_n)
engine="smtbmc yices"
case "$name" in
  shadow-exact|shadow-never)
    unit=cdp_single_buf
    file=rtl/cdp_single_buf.sv
    [ "$name" = shadow-exact ] && term="1'b1" || term="1'b0"
    edit="s/assign shadow_exact = (path_count != 9'd0) \& (path_count <= 9'(SHADOW));/assign shadow_exact = $term \& (path_count <= 9'(SHADOW));/"
    sources=("${cells[@]}" "$root/rtl/cdp_sram_2p256x32.sv")
    macro=RM_IHPSG13_2P_256x32_c2_bm_bist
    macro_lib=$sram_lib/${macro}_slow_1p08V_125C.lib
    differ=(bound_q)
    lemmas=$here/single_buf.lemmas ;;
  serve-idle)
    unit=cdp_regs
    file=rtl/cdp_regs.sv
    edit="s/end else if (state_q == IDLE \&\& serve \&\& !is_hist) begin/end else if (state_q == IDLE \&\& 1'b1 \&\& !is_hist) begin/"
    sources=("${cells[@]}" "$root/rtl/cdp_sync.sv")
    chparam="-chparam LANES 12"
    differ=(ack_rdata_q ack_err_q) ;;
  serve-side)
    unit=register_side
    file=rtl/cdp_regs.sv
    edit="s/end else if (state_q == IDLE \&\& serve \&\& !is_hist) begin/end else if (state_q == IDLE \&\& 1'b1 \&\& !is_hist) begin/"
    sources=("${cells[@]}" "$root/rtl/cdp_sync.sv" "$root/rtl/cdp_reset_sync.sv" "$root/rtl/cdp_apb.sv" "$here/register_side.sv")
    resets=(in_rst_n in_presetn)
    differ=(u_regs.ack_rdata_q u_regs.ack_err_q)
    lemmas=$here/register_side.lemmas
    depth=${PROOF_DEPTH:-20} ;;
  *)
    echo "UNDECIDED: unknown mutant '$name'"
    exit 2 ;;
esac

# Make the mutant copy
mkdir -p "$out"
sed "$edit" "$root/$file" > "$out/mutant.sv"
if [ "$(diff "$root/$file" "$out/mutant.sv" | grep -c '^>')" -ne 1 ]; then
  echo "UNDECIDED: the edit of $name did not change exactly one line of $file"
  exit 2
fi
echo "mutant $name of $unit:"
diff "$root/$file" "$out/mutant.sv" | grep '^[<>]' || true
if [ "${2:-}" = "--edit-only" ]; then
  exit 0
fi
mutant=$out/mutant.sv
out=$out/induction
rm -rf "$out"
mkdir -p "$out"

# Build the miter: both halves flat, macros cut out and compared at their pins
echo "building the miter of $unit in $out"
{
  for half in gold gate; do
    [ -n "$macro_lib" ] && echo "read_liberty -lib $macro_lib"
    echo "read_verilog -sv ${sources[*]}"
    [ "$half" = gold ] && echo "read_verilog -sv $root/$file" || echo "read_verilog -sv $mutant"
    echo "hierarchy -check -top $unit $chparam"
    echo "proc"
    echo "flatten"
    echo "rename -top $half"
    echo "design -stash $half"
  done
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  [ -n "$macro_lib" ] && echo "read_liberty -lib $macro_lib" && echo "expose -evert gold/t:$macro gate/t:$macro"
  echo "memory -nomap"
  echo "memory_map"
  echo "opt_clean"
  echo "miter -equiv -flatten -make_assert gold gate miter"
  echo "hierarchy -top miter"
  echo "opt_clean"
  echo "write_verilog -norename $out/miter_flat.v"
} > "$out/miter.ys"
yosys -q -l "$out/miter.log" "$out/miter.ys" > /dev/null

# Same start for both halves, reset first, and the lemmas
lemma_args=()
[ -n "$lemmas" ] && lemma_args=(--lemmas "$lemmas")
python3 "$here/couple_start.py" "$out/miter_flat.v" "$out/miter_start.v" --reset "${resets[@]}" \
  --differ "${differ[@]}" "${lemma_args[@]}"

# Prove by induction, with every clock a free input
cat > "$out/proof.sby" <<EOF
[options]
mode prove
multiclock on
depth $depth

[engines]
$engine

[script]
read_verilog -formal miter_start.v
prep -top miter

[files]
$out/miter_start.v
EOF
echo "proving $name by induction, depth $depth"
cd "$out"
status=0
timeout "${PROOF_TIMEOUT:-900}" sby -f proof.sby > proof.log 2>&1 || status=$?
grep -E 'summary: (engine|successful|counterexample|failed)|DONE' proof.log | sed 's/^SBY *[0-9:]* //' || true
if grep -q 'DONE (PASS' proof.log && [ "$status" -eq 0 ]; then
  echo "PROVED: $name acts as the original $unit at its ports"
  exit 0
fi

# A difference counts only where the trace from reset reaches the miter's check of the ports
port_check=$(grep -n 'assert(\\$auto$miter' miter_start.v | cut -d: -f1)
if grep -q 'DONE (FAIL' proof.log && grep -q "basecase: .*Assert failed in miter: miter_start.v:$port_check\." proof.log; then
  echo "DIFFERS: $name changes the ports of $unit, trace in $out/proof/engine_0/trace.vcd"
  exit 1
fi
echo "UNDECIDED: $name, exit $status, see $out/proof.log"
exit 2
