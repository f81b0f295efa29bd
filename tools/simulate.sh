#!/bin/bash
#==============================================================================
# simulate.sh : one four-state simulation in poppy
#==============================================================================
# simulate.sh rtl|gates LOG TOP SOURCE... [+PLUSARG...] [--define NAME=VALUE]
#             [--parameter NAME=VALUE]
set -uo pipefail
kind=$1
log=$2
top=$3
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    +define+FUNCTIONAL
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

# A netlist runs on the cells' functions alone
options=(--threads "${FLOW_THREADS:-4}" --timescale 1ns/1ps)
case $kind in
    gates) options+=(-nospecify) ;;
    rtl)   ;;
    *)     echo "simulate.sh: kind $kind is neither rtl nor gates"; exit 2 ;;
esac

# File lists go in with -f, defines and parameters of the top in poppy's
# own options, everything else as given
sources=()
while [ $# -gt 0 ]; do
    case $1 in
        --define)    sources+=("+define+${2:?--define needs NAME=VALUE}"); shift 2 ;;
        --parameter) sources+=(-G "${2:?--parameter needs NAME=VALUE}"); shift 2 ;;
        *.f) sources+=(-f "$1"); shift ;;
        *)   sources+=("$1"); shift ;;
    esac
done

mkdir -p "$(dirname "$log")"
poppy sim "${options[@]}" "${models[@]}" "${sources[@]}" --top "$top" > "$log" 2>&1
status=$?

# Errors and failed assertions end the run with status 1
if [ $status -ne 0 ]; then
    grep -m 5 -A 1 '^ERROR' "$log"
    echo "simulate.sh: poppy ended with $status, see $log"
fi
exit $status
