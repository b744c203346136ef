#!/usr/bin/env bash
# Fails when the routed database's setup or hold slack is negative, unless signoff/pending lists
# the slack; reads the summary line that the ECO stage writes.
set -euo pipefail
summary=$1
pending=${2:-signoff/pending}

line=$(grep -E '^stage eco setup_wns [-0-9.]+ setup_tns [-0-9.]+ hold_wns [-0-9.]+ hold_tns [-0-9.]+$' "$summary" || true)
if [ -z "$line" ]; then
    echo "FAIL slack: no summary line in $summary"
    exit 1
fi
read -r _ _ _ setup _ _ _ hold _ _ <<<"$line"

listed=0
if [ -f "$pending" ] && grep -qE '^anc_engine:slack' "$pending"; then
    listed=1
fi
if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }'; then
    if [ "$listed" -eq 1 ]; then
        echo "PASS slack: setup $setup ns, hold $hold ns, negative but listed in $pending"
        exit 0
    fi
    echo "FAIL slack: setup $setup ns, hold $hold ns after the ECO, and $pending lists no slack"
    exit 1
fi
echo "PASS slack: setup $setup ns, hold $hold ns after the ECO"
