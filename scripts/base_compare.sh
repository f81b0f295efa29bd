#!/bin/bash
#==============================================================================
# base_compare.sh : base results against a release's reference
#==============================================================================
set -uo pipefail
reference=$1
results=$2
for file in "$reference" "$results"; do
    if [ ! -s "$file" ]; then
        echo "base-compare: FAIL $file is missing or empty"
        exit 1
    fi
done
if diff <(grep -v '^#' "$reference") <(grep -v '^#' "$results"); then
    echo "base-compare: PASS every result equals $reference"
else
    echo "base-compare: FAIL the results differ from $reference"
    exit 1
fi
