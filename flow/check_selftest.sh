#!/bin/bash
#==============================================================================
# check_selftest.sh : a layout check must fail on each bad case
#==============================================================================
# check_selftest.sh CASES [SCRIPT]
set -uo pipefail
cases=$1
script=${2:-flow/check_floorplan.tcl}
check=$(basename "$script" .tcl)
passed=0
failed=0

while read -r item mutation; do
    case "$item" in ''|'#'*) continue ;; esac
    log=$FLOW_DIR/logs/${check}_selftest_${item//\//_}.log
    if CHECK_MUTATION="$mutation" $LAYOUT "$log" "$script" > /dev/null; then
        echo "check_selftest: FAIL $item: the check passed on '$mutation'"
        failed=$((failed + 1))
    elif grep -q "$check: FAIL $item:" "$log"; then
        echo "check_selftest: ok   $item: caught '$mutation'"
        passed=$((passed + 1))
    else
        echo "check_selftest: FAIL $item: '$mutation' failed without that item, see $log"
        failed=$((failed + 1))
    fi
done < "$cases"

echo "check_selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
