#!/usr/bin/env bash
# Synthesises both levels in four environments side by side and fails unless each level gives
# one netlist byte for byte (runs/repeat_1.rst).
#
#   flow/synth_repeat.sh OUT
#
# The four starts: the caller's environment, HOME on a fresh folder under /tmp, HOME unset, and
# the environment that .ci/run gives (HOME on a fresh folder under /tmp, TMPDIR=/tmp,
# LC_ALL=C.UTF-8, CI=true).
set -u
out=${1:?usage: synth_repeat.sh OUT}
starts="caller tmp-home no-home ci"
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

start_env() {
    case "$1" in
        caller) echo "" ;;
        tmp-home) echo "HOME=$(mktemp -d /tmp/ncr-synth-home.XXXXXX)" ;;
        no-home) echo "-u HOME" ;;
        ci) echo "HOME=$(mktemp -d /tmp/ncr-synth-home.XXXXXX) TMPDIR=/tmp LC_ALL=C.UTF-8 CI=true" ;;
    esac
}

# RUNS
declare -A pids
for start in $starts; do
    settings=$(start_env "$start")
    env $settings make --no-print-directory -f flow/design.mk DESIGN=ncr_partition \
        OUT="$out/ncr_partition-$start" synth > "$out/ncr_partition-$start.log" 2>&1 &
    pids[ncr_partition-$start]=$!
    env $settings make --no-print-directory TOP_OUT="$out/ncr_top-$start" \
        "$out/ncr_top-$start/synth.v" > "$out/ncr_top-$start.log" 2>&1 &
    pids[ncr_top-$start]=$!
done

status=0
for run in "${!pids[@]}"; do
    if ! wait "${pids[$run]}"; then
        echo "synth_repeat: FAIL, synthesis $run stopped (see $out/$run.log)"
        status=1
    elif [ ! -s "$out/$run/synth.v" ]; then
        echo "synth_repeat: FAIL, synthesis $run wrote no netlist"
        status=1
    fi
done
[ "$status" -eq 0 ] || exit 1

# COMPARISON
for level in ncr_partition ncr_top; do
    hashes=""
    for start in $starts; do
        hashes="$hashes $start=$(sha256sum < "$out/$level-$start/synth.v" | cut -c1-16)"
    done
    distinct=$(for start in $starts; do sha256sum < "$out/$level-$start/synth.v"; done | sort -u | wc -l)
    if [ "$distinct" -ne 1 ]; then
        echo "synth_repeat: FAIL, $level gave $distinct netlists:$hashes"
        status=1
    else
        echo "synth_repeat: $level gave one netlist:$hashes"
    fi
done
[ "$status" -eq 0 ] || exit 1
echo "synth_repeat: PASS"
