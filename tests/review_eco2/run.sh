#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/review_eco2
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd) || { echo "FAIL: RTL_DIR not found"; exit 1; }
build=${BUILD_DIR:-$root/build/review-eco2}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
cases=${CASES-discard_values drop_values discard_boundary drop_boundary handshake core_reset clock_stop overlap stop_edges handshake_phase short_reset first_access scan clock_ratio}
power_cases=${POWER_CASES-power_up_running power_up_stopped}
seeds=${SEEDS:-1 2 3}
builds=${BUILDS:-ideal skew}
status=0

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }
[ -f "$rtl/lane/cap_lane.v" ] || { echo "FAIL: $rtl holds no cap_lane"; exit 1; }
echo "RTL $rtl"

# the ideal build takes the synchronizer from RTL_DIR, the skewed build takes the bench model
build_bench() {
    dir=$build/$1
    mkdir -p "$dir"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
        --top-module review_eco2_tb -Mdir "$dir/obj" \
        "$here/review_eco2_tb.sv" \
        "$rtl"/lane/cap_lane*.v \
        "$2" \
        "$rtl/common/cap_reset_sync.v" \
        "$rtl/common/cap_clock_gate.v" \
        "$rtl/common/cap_clock_mux.v" \
        -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
        -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
        -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$dir/build.log" 2>&1; then
        echo "$1: FAIL (build, see $dir/build.log)"
        return 1
    fi
}

for variant in $builds; do
    case $variant in
        ideal) build_bench ideal "$rtl/common/cap_sync.v" || exit 1 ;;
        skew) build_bench skew "$here/cap_sync.v" || exit 1 ;;
        *) echo "FAIL: unknown build $variant"; exit 1 ;;
    esac
done

# jobs: the ideal build runs the case groups once, every build runs the power-up cases with every seed
jobs=$build/jobs
: > "$jobs"
for variant in $builds; do
    for seed in $seeds; do
        if [ "$variant" = skew ] || [ "$seed" = "$(echo $seeds | cut -d' ' -f1)" ]; then
            for group in $cases; do
                echo "$variant $group $seed" >> "$jobs"
            done
        fi
        for group in $power_cases; do
            echo "$variant $group $seed" >> "$jobs"
        done
    done
done

# four simulations at a time
xargs -P 4 -L 1 sh -c \
    'log=$0/$1/$2.seed$3; timeout 900 "$0/$1/obj/Vreview_eco2_tb" +case=$2 +verilator+seed+$3 +verilator+rand+reset+2 > "$log.log" 2>&1; echo $? > "$log.code"' \
    "$build" < "$jobs"

while read -r variant group seed; do
    log=$build/$variant/$group.seed$seed.log
    code=$(cat "$build/$variant/$group.seed$seed.code" 2>/dev/null || echo none)
    result=$(grep -o '^RESULT.*' "$log" 2>/dev/null)
    case "$result" in
        "RESULT pass"*) [ "$code" = 0 ] && verdict=PASS || verdict=FAIL ;;
        *) verdict=FAIL ;;
    esac
    echo "$variant seed $seed $group: $verdict (${result:-no result, exit $code}, see $log)"
    [ $verdict = PASS ] || status=1
    grep '^FAIL' "$log" | head -20
done < "$jobs"

exit $status
