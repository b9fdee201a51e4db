#!/usr/bin/env bash
# Synthesises the partition four times side by side and fails unless all four netlists are equal
# byte for byte (runs/synthesis_3.rst).
#
#   flow/synth_repeat.sh OUT        the check: runs 1 and 2 keep the caller's environment, and runs
#                                   3 and 4 start with HOME on a fresh folder under /tmp, as
#                                   CI's empty HOME gives
#   flow/synth_repeat.sh OUT same   the control: every run keeps the caller's environment
set -u
out=${1:?usage: synth_repeat.sh OUT [same]}
mode=${2:-mixed}
case "$mode" in mixed|same) ;; *) echo "synth_repeat: unknown mode $mode"; exit 2 ;; esac
runs="1 2 3 4"
rm -rf "$out"
mkdir -p "$out"

declare -A pids
for run in $runs; do
    home=$HOME
    [ "$mode" = mixed ] && [ "$run" -gt 2 ] && home=$(mktemp -d /tmp/ncr-synth-home.XXXXXX)
    HOME=$home make --no-print-directory -f flow/design.mk DESIGN=ncr_partition \
        OUT="$out/run$run" synth > "$out/run$run.log" 2>&1 &
    pids[$run]=$!
done
status=0
for run in $runs; do
    if ! wait "${pids[$run]}"; then
        echo "synth_repeat: FAIL, synthesis run $run stopped (see $out/run$run.log)"
        status=1
    elif [ ! -s "$out/run$run/synth.v" ]; then
        echo "synth_repeat: FAIL, synthesis run $run wrote no netlist"
        status=1
    fi
done
[ "$status" -eq 0 ] || exit 1

hashes=""
for run in $runs; do
    hashes="$hashes $(sha256sum < "$out/run$run/synth.v" | cut -c1-16)"
done
distinct=$(echo $hashes | tr ' ' '\n' | sort -u | wc -l)
if [ "$distinct" -ne 1 ]; then
    echo "synth_repeat: FAIL ($mode): four runs gave $distinct netlists:$hashes"
    exit 1
fi
echo "synth_repeat: PASS ($mode): four runs gave one netlist,$hashes"
