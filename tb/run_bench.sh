#!/bin/bash
#==============================================================================
# run_bench.sh : top-level testbench runs in the four-state simulator
#==============================================================================
# run_bench.sh NAME WORK_DIR RUN_LIST [+PLUSARG...]
# RUN_LIST holds the plusargs of one run a line, or is "design" for the runs
# of the design file (BENCH_DESIGN, design.json unless set). The PLUSARGS
# given here go on every run. With EXPECT_LANES set, a run also fails unless
# the bench printed that the block's STATUS reports exactly that LANES.
set -uo pipefail
name=$1
work=$2
run_list=$3
shift 3
extra=("$@")

: "${RTL_SIMULATE:?RTL_SIMULATE is not set}"
limit=${RUN_SECONDS:-300}
rtl_list=${RTL_LIST:-rtl/files.f}
design_file=${BENCH_DESIGN:-design.json}
expect_lanes=${EXPECT_LANES:-}
mkdir -p "$work"

if [ ! -f "$design_file" ]; then
    echo "$name: FAIL no design file $design_file"
    exit 1
fi

# Runs, bench top and sources, defines and the first clock's period
design() {
    python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(*($1), sep='\n')" "$design_file"
}

if [ "$run_list" = design ]; then
    mapfile -t runs < <(design 'd["bench"]["plusargs"]')
else
    mapfile -t runs < <(grep -v -e '^#' -e '^[[:space:]]*$' "$run_list")
fi
top=$(design '[d["bench"]["top"]]')
mapfile -t sources < <(design 'd["bench"]["files"]')
mapfile -t includes < <(design '["+incdir+" + path for path in d["bench"]["inc"]]')
mapfile -t defines < <(design '[part for table in (d.get("defines") or {}, d["bench"].get("defines") or {})
                                 for key, value in table.items()
                                 for part in ("--define", key if value is None else "%s=%s" % (key, value))]' | sed '/^$/d')
period=$(design '[d["clocks"][0]["period_ns"]]')
if [ ${#runs[@]} -eq 0 ] || [ -z "$top" ] || [ ${#sources[@]} -eq 0 ] || [ -z "$period" ]; then
    echo "$name: FAIL no runs, bench top, bench files or clock period"
    exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
    read -r -a plusargs <<< "$run"
    label=$(printf '%s' "$run" | tr -d '+' | tr ' ' ',')
    log=$work/$(printf '%s' "$label" | tr -c 'A-Za-z0-9_.,=-' '_').log
    rm -f "$log"

    start=$SECONDS
    output=$(timeout "$limit" $RTL_SIMULATE "$log" "$top" "$rtl_list" "${defines[@]}" \
        "${sources[@]}" "${includes[@]}" "${plusargs[@]}" "${extra[@]}" "+period_ns=$period" 2>&1)
    status=$?
    seconds=$((SECONDS - start))

    # The simulation exits non-zero after an error or a failed assertion,
    # and a pass also needs BENCH PASS as the last bench line
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2>/dev/null | tail -n 1)
    detail=""
    if [ $status -eq 124 ]; then
        detail="timed out after $limit s"
    elif [ ! -s "$log" ]; then
        detail="no log, exit $status"
    elif [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
        reason=$(grep -m 1 '^BENCH FAIL' "$log" || head -n 1 <<< "$output")
        detail="exit $status, ${reason:-no BENCH line}"
    fi

    # Without its defines a derivative's bench elaborates the block at
    # LANES 2 and passes on the block's own cases, so the LANES that STATUS
    # reports is held to the expected one.
    lanes=$(grep -m 1 -E '^STATUS reports LANES [0-9]+$' "$log" 2>/dev/null | awk '{print $4}')
    if [ -n "$expect_lanes" ] && [ "$lanes" != "$expect_lanes" ]; then
        if [ -z "$lanes" ]; then
            lanes_detail="no 'STATUS reports LANES' line, expected LANES $expect_lanes"
        else
            lanes_detail="STATUS reports LANES $lanes, expected LANES $expect_lanes"
        fi
        detail="${detail:+$detail, }$lanes_detail"
    fi

    if [ -z "$detail" ]; then
        passed=$((passed + 1))
        echo "$name: PASS $label ${extra[*]} in $seconds s, LANES ${lanes:-not reported}"
    else
        failed=$((failed + 1))
        echo "$name: FAIL $label ${extra[*]} in $seconds s: $detail ($log)"
    fi
done

echo "$name: $passed passed, $failed failed"
[ $failed -eq 0 ]
