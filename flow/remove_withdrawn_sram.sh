#!/bin/sh
set -eu

withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2

for folder in "$kit" "$platform"; do
    if [ ! -d "$folder" ]; then
        echo "remove_withdrawn_sram: $folder is missing" >&2
        exit 1
    fi
done

# The shape is withdrawn, so no view of it may stay where a tool could link it
find "$kit" "$platform" -name "${withdrawn}*" -print -exec rm -rf {} +

left=$(find "$kit" "$platform" -name "${withdrawn}*" | wc -l)
if [ "$left" -ne 0 ]; then
    echo "remove_withdrawn_sram: $left views of $withdrawn are still installed" >&2
    exit 1
fi
echo "remove_withdrawn_sram: no view of $withdrawn is installed"
