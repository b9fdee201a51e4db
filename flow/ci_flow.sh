#!/bin/bash
set -euo pipefail

threads=${THREADS:-8}
early=build/signoff-early-part

# FLOW TO GLOBAL PLACEMENT
# Each stage stops on its own checks: constraints that match nothing, unconstrained endpoints,
# illegal macros and supply pins off the grid.
make setup
make THREADS="$threads" partition-place

# FLOORPLAN AND SCAN TARGETS
make THREADS="$threads" partition-check

# EARLY SIGN-OFF
signoff run signoff/ncr_partition.toml --early build/ncr_partition/place.odb --out "$early" | tee "$early.txt"
verdict=$(tail -n 1 "$early.txt")
case "$verdict" in
    "SIGNOFF PARTIAL"*) ;;
    *)
        echo "ci-flow: the early sign-off ended with '$verdict'" >&2
        exit 1
        ;;
esac
