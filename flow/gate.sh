#!/bin/bash
set -euo pipefail

if (( $# != 2 )); then
    echo "usage: gate.sh LEVEL GATES_REPORT" >&2
    exit 2
fi

level=$1
report=$2
pending=signoff/pending
failures=0

while read -r name figure verdict; do
    key="flow.$level.$name"
    if [[ $verdict == pass ]]; then
        echo "pass    $key $figure"
    elif [[ -f $pending ]] && grep -q "^$key[[:space:]]" "$pending"; then
        echo "pending $key $figure"
    else
        echo "FAIL    $key $figure"
        failures=$((failures + 1))
    fi
done < "$report"

exit $(( failures > 0 ))
