#!/bin/bash
#==============================================================================
# equiv.sh : eqcheck of a synthesized netlist against the RTL
#==============================================================================
# equiv.sh FILE_LIST NETLIST STAGES WORK_DIR [scan]
set -euo pipefail
list=$1
netlist=$2
stages=$3
scan=${5:-}
top=${FLOW_TOP:-onagadori_dsp}
threads=${FLOW_THREADS:-4}

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
work=$(realpath -m "$4")
rm -rf "$work"
mkdir -p "$work/in"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
    "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# Sources, as the synthesis script resolves them
sources=()
while read -r source; do
    if [ -f "$source" ]; then
        sources+=("$(realpath "$source")")
    else
        sources+=("$(realpath "$(dirname "$list")/$source")")
    fi
done < <(grep -v -e '^[[:space:]]*$' -e '^[[:space:]]*#' -e '^[[:space:]]*//' "$list")

cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
# A netlist with scan chains is compared with scan_en held low. Its chain
# outputs are taken off both sides, since the RTL ties them low.
ref_flags=()
constants=""
if [ "$scan" = "scan" ]; then
    ref_flags+=(--remove-port scan_out)
    constants="constants: {scan_en: 0}"
fi
gatesyn ref --top $top "${lib_flags[@]}" "${ref_flags[@]}" --threads "$threads" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# An x of the RTL may take either value where the findings name one
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# Both resets are held for 32 clocks, past the synchronizers and the reset
# handshake between the domains.
liberty=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, host_clk]
reset: {rst_n: 0, host_rst_n: 0}
reset_cycles: 32
control_rule: off
$constants
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: equiv.json
log_file: equiv.log
JOB

cd "$work"
if eqcheck --config job.yaml > run.log 2>&1; then
    tail -n 3 run.log
    echo "equiv.sh: netlist equivalent to the RTL"
else
    status=$?
    tail -n 20 run.log
    echo "equiv.sh: eqcheck ended with $status (0 alone passes), see $work"
    exit 1
fi
