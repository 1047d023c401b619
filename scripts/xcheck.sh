#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# Release 1.1 runs the top alone, on the patched RTL (XCHECK_LEVELS=top,
# XCHECK_TOP_DESIGN=designs/lzc_top_eco.json, XCHECK_OUT).
OUT=${XCHECK_OUT:-build/verif/xcheck}
LEVELS=${XCHECK_LEVELS:-lane top}
MODELS="tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_R.v"

# The simulator command comes from tools/xcheck.mk
if [ -z "${XCHECK_SIMULATOR:-}" ]; then
    echo "XCHECK FAIL: no simulator command in XCHECK_SIMULATOR"
    exit 1
fi
mkdir -p "$OUT" || exit 1

failed=0
for level in $LEVELS; do
    design=designs/lzc_$level.json
    if [ $level = top ]; then
        design=${XCHECK_TOP_DESIGN:-$design}
    fi
    bench=tests/xcheck/${level}_xcheck_tb.sv
    list=$OUT/$level.f
    log=$OUT/$level.log
    if ! python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design" > "$list"; then
        echo "XCHECK FAIL $level: cannot read $design"
        failed=1
        continue
    fi
    for file in $MODELS $bench; do
        echo "$file" >> "$list"
    done

    $XCHECK_SIMULATOR -f "$list" --top ${level}_xcheck_tb --seed 1 > "$log" 2>&1
    status=$?
    verdict=$(grep -E "^XCHECK (PASS|FAIL)" "$log" | tail -1)
    grep -E "^XCHECK unknown" "$log" | head -5
    if [ $status -ne 0 ] || [ "${verdict#XCHECK PASS}" = "$verdict" ]; then
        echo "${verdict:-XCHECK FAIL lzc_$level: the simulation ended without a verdict (exit $status), see $log}"
        failed=1
    else
        echo "$verdict"
    fi
done

if [ $failed -ne 0 ]; then
    echo "XCHECK FAIL"
    exit 1
fi
echo "XCHECK PASS"
