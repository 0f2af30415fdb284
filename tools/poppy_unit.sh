#!/usr/bin/env bash
# Unit bench in the four-state simulator
#
# usage: tools/poppy_unit.sh BUILD TOP SOURCE... [-- PLUSARG...]
#   prints the bench's log and exits with the simulator's status, which is 1 on $error or a failed assertion
set -u
build=$1
top=$2
shift 2
sources=()
plus=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    plus=("$@")
    break
  fi
  sources+=("$1")
  shift
done

# Compile and run at once, without the SRAM models' timing checks
mkdir -p "$build"
printf '%s\n' "${sources[@]}" > "$build/files.f"
poppy sim -f "$build/files.f" --top "$top" --timescale 1ns/1ps --threads 1 --seed 1 -nospecify "${plus[@]}" \
  > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
exit $status
