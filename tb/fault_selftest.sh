#!/bin/bash
#==============================================================================
# fault_selftest.sh : port faults put back must fail their runs
#==============================================================================
# fault_selftest.sh WORK_DIR
# Each line of the table (FAULT_TABLE, tests/cases/faults/expected.txt
# unless set) names a patch that puts one mended fault back into a copy of
# the RTL, the bench run that must then fail, and the line that it must
# print. The environment is tb/bench.mk's.
set -uo pipefail
work=$1
table=${FAULT_TABLE:-tests/cases/faults/expected.txt}
patches=$(cd "$(dirname "$table")" && pwd)
rtl_list=${RTL_LIST:-rtl/files.f}
status=0
count=0

while read -r patch run pattern; do
    case "$patch" in ''|'#'*) continue ;; esac
    count=$((count + 1))
    name=${patch%.patch}
    copy=$work/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    if ! patch --silent -p1 -d "$copy" -i "$patches/$patch"; then
        echo "fault_selftest: FAIL $patch does not apply"
        status=1
        continue
    fi
    sed "s|^rtl/|$copy/rtl/|" "$rtl_list" > "$copy/files.f"
    echo "+test=$run" > "$copy/runs.txt"
    RTL_LIST=$copy/files.f tests/expect_failure.sh "fault_selftest $name" "$pattern" \
        tb/run_bench.sh "$name" "$copy/bench" "$copy/runs.txt" || status=1
done < "$table"

if [ "$count" -eq 0 ]; then
    echo "fault_selftest: FAIL no patch listed in $table"
    exit 1
fi
[ $status -eq 0 ] && echo "fault_selftest: PASS $count faults, each failed its run"
exit $status
