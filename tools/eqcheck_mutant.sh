#!/usr/bin/env bash
# Sequential equivalence of a mutant unit with the original, in eqcheck
#
# usage: tools/eqcheck_mutant.sh TOP OUT ORIGINAL MUTANT [SOURCE...]
#   TOP is the unit, OUT the output folder, ORIGINAL and MUTANT the unit's file and its edited copy, and the
#   sources the modules below it. The original is the reference and the synthesized mutant the candidate, with
#   free registers compared from a reset of rst_n. Exit 0 equivalent, 1 different, 2 no answer, 3 or more the
#   tool could not run.
set -uo pipefail
top=$1
out=$(realpath -m "$2")
original=$(realpath "$3")
mutant=$(realpath "$4")
shift 4
sources=()
for source in "$@"; do sources+=("$(realpath "$source")"); done
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist; do
  libs+=("$sram/${macro}_slow_1p08V_125C.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done

# Fresh inputs, one folder below the job
rm -rf "$out"
mkdir -p "$out/in/stages"

# Reference of the original, netlist of the mutant
echo "eqcheck_mutant: reference of $top and netlist of the mutant"
gatesyn ref --top "$top" "${lib_flags[@]}" --findings "$out/in/ref.findings" -o "$out/in/ref.v" \
  "${sources[@]}" "$original" > "$out/ref.log" 2>&1 || { echo "eqcheck_mutant: the reference failed"; exit 4; }
gatesyn --top "$top" "${lib_flags[@]}" --threads "${EQUIVALENCE_THREADS:-3}" --same-polarity --registers keep --stages "$out/in/stages" \
  -o "$out/in/netlist.v" "${sources[@]}" "$mutant" > "$out/synth.log" 2>&1 || { echo "eqcheck_mutant: synthesis failed"; exit 4; }

# Job
liberty=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
golden_x: dont_care
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: ${EQUIVALENCE_THREADS:-3}
budget_wall_s: ${EQUIVALENCE_BUDGET:-120}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Proof
echo "eqcheck_mutant: proving the mutant of $top against the original"
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'diagnosis' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | head -2
grep -E 'Verdict' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
exit "$status"
