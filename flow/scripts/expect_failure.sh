#!/usr/bin/env bash
# ---------------------------------------------------------------
# expect_failure.sh  Run a check that must fail with a given finding
# ---------------------------------------------------------------
set -uo pipefail

expected=$1
shift
output=$("$@" 2>&1)
status=$?
echo "$output"
if [[ $status -eq 0 ]]; then
    echo "expect_failure: the check passed on the bad case" >&2
    exit 1
fi
if ! grep -qF -- "$expected" <<<"$output"; then
    echo "expect_failure: the check failed without the finding: $expected" >&2
    exit 1
fi
echo "expect_failure: the check failed as expected: $expected"
