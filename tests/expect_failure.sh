#!/bin/bash
#==============================================================================
# expect_failure.sh : a check must fail on its bad input
#==============================================================================
# expect_failure.sh NAME PATTERN [--log FILE] COMMAND...
# PATTERN is sought in the command's output and in FILE, where the check
# writes its lines to a log of its own.
set -uo pipefail
name=$1
pattern=$2
shift 2
log=""
if [ "${1:-}" = "--log" ]; then
    log=$2
    shift 2
fi

[ -n "$log" ] && rm -f "$log"
output=$("$@" 2>&1)
status=$?
if [ -n "$log" ] && [ -f "$log" ]; then
    output+=$'\n'$(cat "$log")
fi
grep -E "$pattern" <<< "$output" | head -n 5

if [ $status -eq 0 ]; then
    echo "$name: FAIL the check passed on its bad input"
    exit 1
fi
if ! grep -q -E "$pattern" <<< "$output"; then
    echo "$name: FAIL the check failed, but without '$pattern'"
    echo "$output" | tail -n 10
    exit 1
fi
echo "$name: PASS the check failed on its bad input"
