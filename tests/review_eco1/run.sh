#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/review_eco1
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd) || { echo "FAIL: RTL_DIR not found"; exit 1; }
build=${BUILD_DIR:-$root/build/review-eco1}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
cases=${CASES:-discard_values drop_values discard_boundary drop_boundary handshake core_reset clock_stop}
seeds=${SEEDS:-1 2 3}
status=0

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }
[ -f "$rtl/lane/cap_lane.v" ] || { echo "FAIL: $rtl holds no cap_lane"; exit 1; }

# the ideal build takes the synchronizer from RTL_DIR, the skewed build takes the bench model
build_bench() {
    dir=$build/$1
    mkdir -p "$dir"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
        --top-module review_eco1_tb -Mdir "$dir/obj" \
        "$here/review_eco1_tb.sv" \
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

# one simulation per case group, four at a time
run_bench() {
    dir=$build/$1
    for group in $cases; do
        echo "$group"
    done | xargs -P 4 -I GROUP sh -c \
        "timeout 1200 '$dir/obj/Vreview_eco1_tb' +case=GROUP +verilator+seed+$2 +verilator+rand+reset+2 > '$dir/GROUP.seed$2.log' 2>&1; echo \$? > '$dir/GROUP.seed$2.code'"
    for group in $cases; do
        log=$dir/$group.seed$2.log
        code=$(cat "$dir/$group.seed$2.code" 2>/dev/null || echo none)
        result=$(grep -o '^RESULT.*' "$log" 2>/dev/null)
        case "$result" in
            "RESULT pass"*) [ "$code" = 0 ] && verdict=PASS || verdict=FAIL ;;
            *) verdict=FAIL ;;
        esac
        echo "$1 seed $2 $group: $verdict (${result:-no result, exit $code}, see $log)"
        [ $verdict = PASS ] || status=1
        grep '^FAIL' "$log" | head -20
    done
}

build_bench ideal "$rtl/common/cap_sync.v" || exit 1
build_bench skew "$here/cap_sync.v" || exit 1

run_bench ideal 1
for seed in $seeds; do
    run_bench skew "$seed"
done

exit $status
