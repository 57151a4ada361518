#!/bin/bash
set -euo pipefail

# slack gate of a level that has not routed yet, from a stage's summary
if (( $# != 2 )); then
    echo "usage: stage_gate.sh LEVEL STAGE" >&2
    exit 2
fi

level=$1
stage=$2
summary=build/$level/reports/$stage.summary.rpt
pending=signoff/pending
failures=0

if [[ ! -f $summary ]]; then
    echo "FAIL    no summary report $summary"
    exit 1
fi

setup=$(awk '/^setup worst slack/ {print $NF}' "$summary")
hold=$(awk '/^hold worst slack/ {print $NF}' "$summary")
if [[ -z $setup || -z $hold ]]; then
    echo "FAIL    unreadable summary report $summary"
    exit 1
fi

for item in "setup_slack $setup" "hold_slack $hold"; do
    read -r name figure <<< "$item"
    key="flow.$level.$stage.$name"
    if awk -v value="$figure" 'BEGIN { exit !(value >= 0) }'; then
        echo "pass    $key $figure"
    elif [[ -f $pending ]] && grep -q "^$key[[:space:]]" "$pending"; then
        echo "pending $key $figure"
    else
        echo "FAIL    $key $figure"
        failures=$((failures + 1))
    fi
done

exit $(( failures > 0 ))
