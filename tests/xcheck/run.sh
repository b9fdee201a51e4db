#!/bin/bash
# Four-state reset check of the top in Icarus, and the same check on a copy whose stub-port
# valid register has lost its reset, which must fail.
set -uo pipefail

work=${1:-build/xcheck}
mkdir -p "$work"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/ncr_top.json'))['files']))")

run() {
    local name=$1
    shift
    iverilog -g2012 -DFUNCTIONAL -o "$work/$name.vvp" tests/xcheck/ncr_top_xcheck.v $models "$@" \
        > "$work/$name.build.log" 2>&1 || { cat "$work/$name.build.log"; return 2; }
    timeout 900 vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
    tail -n 3 "$work/$name.log"
    grep -q "^XCHECK PASS" "$work/$name.log"
}

# DESIGN
run design $rtl
design=$?

# BAD INPUT
mkdir -p "$work/bad"
broken=""
for file in $rtl; do
    copy=$work/bad/$(basename "$file")
    cp "$file" "$copy"
    broken="$broken $copy"
done
sed -i 's/^      head_valid <= 1.b0;$//' "$work/bad/ncr_stub_queue.v"
if cmp -s "$work/bad/ncr_stub_queue.v" rtl/ncr_stub_queue.v; then
    echo "xcheck: the bad copy is unchanged, so it proves nothing"
    exit 1
fi
run bad $broken
bad=$?

if [ "$design" -ne 0 ]; then
    echo "xcheck: FAIL on the design"
    exit 1
fi
if [ "$bad" -ne 1 ]; then
    echo "xcheck: the copy without the stub-port reset was not caught"
    exit 1
fi
echo "xcheck: PASS on the design, and the copy without the stub-port reset fails"
