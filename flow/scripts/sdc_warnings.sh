#!/usr/bin/env bash
# ---------------------------------------------------------------
# sdc_warnings.sh  Fail on warnings while the SDC was read
# ---------------------------------------------------------------
# A name in the SDC that matches nothing shows only as a warning from
# OpenSTA, so the lines between the markers of check_constraints.tcl are
# searched for any warning or error.
set -euo pipefail

log=$1
if ! grep -q '^CWP SDC READ END' "$log"; then
    echo "sdc_warnings: $log has no complete read of the SDC" >&2
    exit 1
fi
found=$(sed -n '/^CWP SDC READ BEGIN/,/^CWP SDC READ END/p' "$log" | grep -E 'WARNING|ERROR|Warning|Error' || true)
if [[ -n $found ]]; then
    echo "$found"
    echo "sdc_warnings: the SDC read with warnings in $log" >&2
    exit 1
fi
echo "sdc_warnings: $(basename "$log"): SDC read cleanly"
