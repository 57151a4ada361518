#!/bin/bash
set -euo pipefail

if (( $# < 4 )); then
    echo "usage: run_stage.sh OUTPUT LOG \"INPUTS\" COMMAND..." >&2
    exit 2
fi

output=$1
log=$2
inputs=$3
shift 3

digest=$(
    for file in $inputs; do
        if [[ ! -f $file ]]; then
            echo "missing input $file" >&2
            exit 1
        fi
        printf '%s ' "$file"
        sha256sum < "$file"
    done | sha256sum | cut -d' ' -f1
)

if [[ -f $output && -f $output.hash && $(cat "$output.hash") == "$digest" ]]; then
    echo "$output: inputs unchanged"
    exit 0
fi

rm -f "$output.hash"
mkdir -p "$(dirname "$log")"
start=$(date +%s)
echo "$output: running, log in $log"
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log"
    echo "$output: failed, see $log"
    exit 1
fi
if [[ ! -f $output ]]; then
    echo "$output: not written, see $log"
    exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "$digest" > "$output.hash"
echo "$(basename "$output") $seconds" >> "${BUILD_DIR:-$(dirname "$output")}/runtimes.txt"
echo "$output: done in $seconds s"
