#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# Release 1.1 builds the design at seven lanes, so the runs of the patched
# bench that hold a lane test, and the workload, are repeated here on copies
# of the patched RTL with the top's LANES changed. Eight lanes are left to the
# derivative's bench, which runs every test at LANES = 8
# (signoff/lzc_top8.toml); LANE_COUNTS="6 8" still runs both.
DESIGN=designs/lzc_top_eco.json
SOURCE=build/eco/src
OUT=${LANE_COUNTS_OUT:-build/verif}
COUNTS=${LANE_COUNTS:-6}
BUILD_SECONDS=1800
RUN_SECONDS=300

# The simulator's command, options and failure lines come from
# tools/lane_counts.mk
if [ -z "${LANE_COUNTS_BUILD:-}" ] || [ -z "${LANE_COUNTS_FAILURE:-}" ]; then
    echo "LANE COUNTS FAIL: no simulator command in LANE_COUNTS_BUILD or no failure lines in LANE_COUNTS_FAILURE"
    exit 1
fi
if [ ! -e $SOURCE/patched.done ]; then
    echo "LANE COUNTS FAIL: no patched sources in $SOURCE (make eco-src)"
    exit 1
fi
mkdir -p "$OUT" || exit 1

# RUNS OF THE DESIGN DESCRIPTION
# One line each: rtl FILE, bench FILE, run PLUSARGS, period NS
if ! python3 - "$DESIGN" > "$OUT/lane_counts.design" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
for path in design["files"]:
    print("rtl", path)
for path in design["bench"]["files"]:
    print("bench", path)
for plusargs in design["bench"]["plusargs"]:
    if "lane_" in plusargs or "workload" in plusargs:
        print("run", plusargs)
print("period", design["clocks"][0]["period_ns"])
EOF
then
    echo "LANE COUNTS FAIL: cannot read $DESIGN"
    exit 1
fi
period=$(awk '$1 == "period" {print $2}' "$OUT/lane_counts.design")
mapfile -t runs < <(awk '$1 == "run" {$1 = ""; sub(/^ /, ""); print}' "$OUT/lane_counts.design")
if [ -z "$period" ] || [ ${#runs[@]} -eq 0 ]; then
    echo "LANE COUNTS FAIL: no period or no lane runs in $DESIGN"
    exit 1
fi

failed=0
for lanes in $COUNTS; do
    folder=$OUT/lanes$lanes
    rm -rf "$folder"
    mkdir -p "$folder"

    # RTL COPY
    # The copy must change exactly the one parameter line of the top
    cp -r $SOURCE/rtl "$folder/rtl" || exit 1
    top=$folder/rtl/top/lzc_top.sv
    found=$(grep -c '^    parameter LANES = 7$' "$top")
    if [ "$found" != 1 ]; then
        echo "LANE COUNTS FAIL lanes$lanes: 'parameter LANES = 7' found $found times in $top, not once"
        failed=$((failed + ${#runs[@]}))
        continue
    fi
    sed -i "s/^    parameter LANES = 7\$/    parameter LANES = $lanes/" "$top"
    if [ "$(grep -c "^    parameter LANES = $lanes\$" "$top")" != 1 ]; then
        echo "LANE COUNTS FAIL lanes$lanes: LANES not set in $top"
        failed=$((failed + ${#runs[@]}))
        continue
    fi

    # FILE LIST
    list=$folder/files.f
    : > "$list"
    while read -r kind path; do
        case $kind in
            rtl)
                if [ "${path#$SOURCE/rtl/}" = "$path" ]; then
                    echo "LANE COUNTS FAIL lanes$lanes: $path is not in $SOURCE/rtl"
                    exit 1
                fi
                echo "$folder/rtl/${path#$SOURCE/rtl/}" >> "$list";;
            bench)
                echo "$path" >> "$list";;
        esac
    done < "$OUT/lane_counts.design"

    # BUILD
    command=${LANE_COUNTS_BUILD//\{folder\}/$folder/obj}
    command=${command//\{list\}/$list}
    timeout $BUILD_SECONDS $command > "$folder/build.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -x "$folder/obj/bench" ]; then
        echo "LANE COUNTS FAIL lanes$lanes: the bench did not build (exit $status), see $folder/build.log"
        tail -20 "$folder/build.log"
        failed=$((failed + ${#runs[@]}))
        continue
    fi

    # RUNS
    # A run passes on exit 0 with the bench's pass line and no failure line
    for plusargs in "${runs[@]}"; do
        name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
        log=$folder/run.$name.log
        timeout $RUN_SECONDS "$folder/obj/bench" ${LANE_COUNTS_RUN_OPTIONS:-} $plusargs +period_ns=$period > "$log" 2>&1
        status=$?
        problem=$(grep -m 1 -E "^BENCH FAIL|$LANE_COUNTS_FAILURE" "$log")
        if [ $status -eq 124 ]; then
            problem="time-out after $RUN_SECONDS s"
        elif [ $status -ne 0 ] && [ -z "$problem" ]; then
            problem="exit $status"
        elif [ -z "$problem" ] && ! grep -qx 'BENCH PASS' "$log"; then
            problem="no BENCH PASS line"
        fi
        if [ -n "$problem" ]; then
            echo "LANE COUNTS FAIL lanes$lanes $name: ${problem:0:400}"
            echo "  see $log"
            failed=$((failed + 1))
        else
            echo "LANE COUNTS PASS lanes$lanes $name $(grep -m 1 '^FIGURE' "$log")"
        fi
    done
done

if [ $failed -ne 0 ]; then
    echo "LANE COUNTS FAIL: $failed runs failed"
    exit 1
fi
echo "LANE COUNTS PASS"
