#!/usr/bin/env bash
# Compares two builds' netlists, stage databases and GDS byte for byte and prints the MD5 of
# each (runs/repeat_1.rst).
#
#   flow/compare_builds.sh BUILD_A BUILD_B
#
# BUILD_A and BUILD_B are build/ folders. A file that is missing in either build fails.
set -u
first=${1:?usage: compare_builds.sh BUILD_A BUILD_B}
second=${2:?usage: compare_builds.sh BUILD_A BUILD_B}

files=""
for stage in synth.v floorplan.odb pdn.odb place.odb cts.odb grt.odb route.odb final.odb final.def \
        final.v final.gds; do
    files="$files ncr_partition/$stage"
done
for stage in synth.v floorplan.odb pdn.odb place.odb cts.odb grt.odb route.odb eco_1.odb eco_2.odb \
        eco.odb final.odb final.def final.v final.gds; do
    files="$files ncr_top/$stage"
done

status=0
for file in $files; do
    if [ ! -f "$first/$file" ] || [ ! -f "$second/$file" ]; then
        echo "compare_builds: MISSING $file"
        status=1
        continue
    fi
    hash_first=$(md5sum < "$first/$file" | cut -d ' ' -f 1)
    hash_second=$(md5sum < "$second/$file" | cut -d ' ' -f 1)
    if [ "$hash_first" = "$hash_second" ]; then
        echo "compare_builds: same $file $hash_first"
    else
        echo "compare_builds: DIFFERENT $file $hash_first $hash_second"
        status=1
    fi
done
if [ "$status" -ne 0 ]; then
    echo "compare_builds: FAIL"
    exit 1
fi
echo "compare_builds: PASS, $(echo $files | wc -w) files equal"
