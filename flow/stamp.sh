#!/bin/bash
#==============================================================================
# stamp.sh : rewrite a stamp only when its inputs' content changes
#==============================================================================
# stamp.sh STAMP [--list FILE_LIST] FILE... ; STAMP_SETTINGS joins the sums.
set -euo pipefail

stamp=$1
shift

sums() {
    while [ $# -gt 0 ]; do
        if [ "$1" = "--list" ]; then
            list=$2
            shift 2
            sha256sum "$list"
            grep -v -e '^[[:space:]]*$' -e '^[[:space:]]*#' -e '^[[:space:]]*//' "$list" |
            while read -r source; do
                if [ -f "$source" ]; then
                    sha256sum "$source"
                else
                    sha256sum "$(dirname "$list")/$source"
                fi
            done
        else
            sha256sum "$1"
            shift
        fi
    done
    echo "settings ${STAMP_SETTINGS:-}"
}

mkdir -p "$(dirname "$stamp")"
fresh=$(sums "$@")
if [ ! -f "$stamp" ] || [ "$fresh" != "$(cat "$stamp")" ]; then
    echo "$fresh" > "$stamp"
fi
