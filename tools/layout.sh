#!/bin/bash
#==============================================================================
# layout.sh : run one layout script in laypnr
#==============================================================================
# layout.sh LOG SCRIPT
set -uo pipefail
log=$1
script=$2
mkdir -p "$(dirname "$log")"
if ! laypnr -threads "${FLOW_THREADS:-4}" -no_splash -exit "$script" > "$log" 2>&1; then
    tail -n 25 "$log"
    echo "layout.sh: $script failed, see $log"
    exit 1
fi
