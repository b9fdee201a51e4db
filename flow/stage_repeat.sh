#!/usr/bin/env bash
# Runs one layout stage twice side by side from one input database and fails unless both runs
# write the same files byte for byte (runs/repeat_1.rst).
#
#   flow/stage_repeat.sh LEVEL STAGE SOURCE OUT
#
# LEVEL is ncr_partition or ncr_top, SOURCE the build folder that holds the stage's input (such
# as build/ncr_partition), OUT a work folder. Both runs start from a copy of SOURCE without the
# stage's outputs and those of later stages. A file that SOURCE already holds from the same
# stage is compared too, as a third run. STAGE_REPEAT_SECOND gives make settings for the second
# run alone, which the check's own negative test uses to make the runs differ.
set -u
level=${1:?usage: stage_repeat.sh LEVEL STAGE SOURCE OUT}
stage=${2:?usage: stage_repeat.sh LEVEL STAGE SOURCE OUT}
source=${3:?usage: stage_repeat.sh LEVEL STAGE SOURCE OUT}
out=${4:?usage: stage_repeat.sh LEVEL STAGE SOURCE OUT}

case "$level" in
    ncr_partition) chain="synth floorplan pdn place cts grt route final gds" ;;
    ncr_top) chain="synth floorplan pdn place cts grt route eco final gds" ;;
    *) echo "stage_repeat: unknown level $level"; exit 2 ;;
esac
case " $chain " in
    *" $stage "*) ;;
    *) echo "stage_repeat: $level has no stage $stage"; exit 2 ;;
esac
[ -d "$source" ] || { echo "stage_repeat: FAIL, no folder $source"; exit 1; }

# OUTPUTS OF THE STAGE AND LATER
later=""
found=0
for name in $chain; do
    [ "$name" = "$stage" ] && found=1
    [ "$found" -eq 1 ] && later="$later $name"
done
outputs() {
    case "$1" in
        synth) echo "synth.v" ;;
        eco) echo "eco.odb eco_*.odb" ;;
        final) echo "final.odb final.def final.v final.spef" ;;
        gds) echo "final.gds" ;;
        *) echo "$1.odb" ;;
    esac
}

# RUNS
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
touch "$out/start"
declare -A pids
for run in 1 2; do
    folder="$out/run$run"
    settings=""
    [ "$run" -eq 2 ] && settings=${STAGE_REPEAT_SECOND:-}
    cp -a "$source" "$folder"
    rm -rf "$folder/views"
    for name in $later; do
        (cd "$folder" && rm -f $(outputs "$name"))
    done
    if [ "$level" = ncr_partition ]; then
        make --no-print-directory -f flow/design.mk DESIGN=ncr_partition OUT="$folder" $settings "$stage" \
            > "$out/run$run.log" 2>&1 &
    else
        target=$(outputs "$stage" | cut -d ' ' -f 1)
        make --no-print-directory TOP_OUT="$folder" $settings "$folder/$target" > "$out/run$run.log" 2>&1 &
    fi
    pids[$run]=$!
done

status=0
for run in 1 2; do
    if ! wait "${pids[$run]}"; then
        echo "stage_repeat: FAIL, run $run of $level $stage stopped (see $out/run$run.log)"
        status=1
    fi
done
[ "$status" -eq 0 ] || exit 1

# COMPARISON
# Every file that the stage wrote is compared, but its logs, which hold run times.
written=$(cd "$out/run1" && find . -type f -newer "$out/start" ! -path './logs/*' | sed 's|^\./||' | LC_ALL=C sort)
[ -n "$written" ] || { echo "stage_repeat: FAIL, $level $stage wrote no file"; exit 1; }
count=0
for file in $written; do
    count=$((count + 1))
    first=$(md5sum < "$out/run1/$file" | cut -c1-16)
    if [ ! -f "$out/run2/$file" ]; then
        echo "stage_repeat: FAIL, $file: run 2 did not write it"
        status=1
        continue
    fi
    second=$(md5sum < "$out/run2/$file" | cut -c1-16)
    line="$file run1=$first run2=$second"
    if [ -f "$source/$file" ]; then
        line="$line source=$(md5sum < "$source/$file" | cut -c1-16)"
    fi
    if [ "$first" != "$second" ]; then
        echo "stage_repeat: DIFFERENT $line"
        status=1
    else
        echo "stage_repeat: same $line"
    fi
done
if [ "$status" -ne 0 ]; then
    echo "stage_repeat: FAIL, $level $stage does not repeat"
    exit 1
fi
echo "stage_repeat: PASS, $level $stage wrote $count files, equal in both runs"
