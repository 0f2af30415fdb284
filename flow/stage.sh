#!/usr/bin/env bash
# Stage runner with content stamps
set -euo pipefail

# Stamp file, command, then the inputs whose content decides a rerun
stamp=$1
command=$2
shift 2

# Hash the command and every input file
digest=$(
  {
    printf '%s\n' "$command"
    for input in "$@"; do
      if [ -d "$input" ]; then
        find "$input" -type f -print0 | sort -z | xargs -0 sha256sum
      elif [ -f "$input" ]; then
        sha256sum "$input"
      else
        echo "stage: missing input $input" >&2
        exit 1
      fi
    done
  } | sha256sum | cut -d' ' -f1
)

name=$(basename "$stamp" .sha)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage $name: inputs unchanged, kept"
  exit 0
fi

# Run and record
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
echo "stage $name: running"
start=$(date +%s)
bash -c "$command"
echo "$digest" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s" | tee -a "$(dirname "$stamp")/times.txt"
