#!/usr/bin/env bash
# ==================================================================
# expect_fail.sh    Run a check that must fail with a given line
# ==================================================================
set -u
pattern=$1
shift

output=$("$@" 2>&1)
status=$?
echo "$output"

if [ $status -eq 0 ]; then
    echo "expect_fail: the check passed on a bad input"
    exit 1
fi
if ! grep -Eq "$pattern" <<<"$output"; then
    echo "expect_fail: the check failed without printing /$pattern/"
    exit 1
fi
echo "expect_fail: failed as expected"
