#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/l2}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
rtl_dir=${RTL_DIR:-rtl}
case $rtl_dir in
    /*) rtl=$rtl_dir ;;
    *) rtl=$root/$rtl_dir ;;
esac
status=0

# partition sources
sources="$rtl/lane/cap_lane*.v $rtl/common/cap_sync.v $rtl/common/cap_reset_sync.v $rtl/common/cap_clock_gate.v $rtl/common/cap_clock_mux.v"
cell_models="-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $cells/asap7sc7p5t_AO_RVT_TT_201020.v -v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

# lane reset against the drop and discard counts (run.sh count)
# FIFO_DEPTH 3 is the only depth at which the lane pins can make the FIFO drop entries.
if [ "${1:-}" = count ]; then
    shift
    depth=${COUNT_DEPTH:-3}
    build=${BUILD_DIR:-$root/build/l2-count}/$(echo "$rtl_dir" | tr '/' '_')_depth$depth
    mkdir -p "$build"
    echo "count: RTL $rtl_dir, FIFO_DEPTH $depth"
    if verilator --binary --timing -j 4 --assert -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
        -Wno-PINCONNECTEMPTY --timescale 1ns/1ps --top-module count_reset_tb -DFIFO_DEPTH=$depth -Mdir "$build/count" \
        "$root/tests/lane/count_reset_tb.sv" $sources $cell_models > "$build/count.build.log" 2>&1; then
        log=$build/count$(echo "$*" | tr -d '+' | tr ' =' '__' | sed 's/^./_&/').log
        started=$(date +%s.%N)
        "$build/count/Vcount_reset_tb" "$@" > "$log" 2>&1
        code=$?
        wall=$(awk -v start="$started" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
        grep -E '^(PASS|FAIL)' "$log" | tail -1
        if [ $code -eq 0 ] && grep -q '^PASS' "$log"; then
            echo "count: PASS (wall ${wall} s, see $log)"
        else
            echo "count: FAIL (wall ${wall} s, see $log)"
            status=1
        fi
    else
        echo "count: FAIL (build, see $build/count.build.log)"
        status=1
    fi
    exit $status
fi

# count restarts around lane and core resets (run.sh restart [+test=NAME])
if [ "${1:-}" = restart ]; then
    shift
    depth=${COUNT_DEPTH:-3}
    build=${BUILD_DIR:-$root/build/l2-restart}/$(echo "$rtl_dir" | tr '/' '_')_depth$depth
    tests=$(echo "$*" | tr ' ' '\n' | sed -n 's/^+test=//p')
    tests=${tests:-clock_stop stop_before least_edges handshake first_access overlap}
    mkdir -p "$build"
    echo "restart: RTL $rtl_dir, FIFO_DEPTH $depth"
    if ! verilator --binary --timing -j 4 --assert -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
        -Wno-PINCONNECTEMPTY --timescale 1ns/1ps --top-module count_restart_tb -DFIFO_DEPTH=$depth -Mdir "$build/restart" \
        "$root/tests/lane/count_restart_tb.sv" $sources $cell_models > "$build/restart.build.log" 2>&1; then
        echo "restart: FAIL (build, see $build/restart.build.log)"
        exit 1
    fi
    for test in $tests; do
        log=$build/restart_$test.log
        started=$(date +%s.%N)
        timeout 300 "$build/restart/Vcount_restart_tb" +test=$test > "$log" 2>&1
        code=$?
        wall=$(awk -v start="$started" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
        last=$(grep -E '^(PASS|FAIL):' "$log" | tail -1)
        if [ $code -eq 0 ] && [ "${last%%,*}" = "PASS: $test" ]; then
            echo "restart $test: PASS (wall ${wall} s, see $log)"
        else
            echo "restart $test: FAIL (exit $code, wall ${wall} s, see $log)"
            echo "${last:-no result line}"
            grep -E '^[0-9]+ FAIL' "$log" | head -20
            status=1
        fi
    done
    exit $status
fi

# packet traffic with lane resets, clock stops and core resets (run.sh traffic +test=NAME)
if [ "${1:-}" = traffic ]; then
    shift
    build=${BUILD_DIR:-$root/build/l2-traffic}/$(echo "$rtl_dir" | tr '/' '_')
    mkdir -p "$build"
    echo "traffic: RTL $rtl_dir"
    if verilator --binary --timing -j 4 --assert -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
        -Wno-PINCONNECTEMPTY --timescale 1ns/1ps --top-module traffic_restart_tb -DINTERNAL_CHECKS -Mdir "$build/traffic" \
        "$root/tests/lane/traffic_restart_tb.sv" $sources $cell_models > "$build/traffic.build.log" 2>&1; then
        log=$build/traffic$(echo "$*" | tr -d '+' | tr ' =' '__' | sed 's/^./_&/').log
        started=$(date +%s.%N)
        "$build/traffic/Vtraffic_restart_tb" "$@" > "$log" 2>&1
        code=$?
        wall=$(awk -v start="$started" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
        grep -E ' core cycles, ' "$log" | tail -1
        if [ $code -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -qx 'BENCH FAIL' "$log"; then
            echo "traffic: PASS (wall ${wall} s, see $log)"
        else
            grep -E 'ERROR|time-out' "$log" | head -5
            echo "traffic: FAIL (wall ${wall} s, see $log)"
            status=1
        fi
    else
        echo "traffic: FAIL (build, see $build/traffic.build.log)"
        status=1
    fi
    exit $status
fi

# lane and core resets against an end just taken and the crossing FIFO's two sides (run.sh order [+test=NAME])
if [ "${1:-}" = order ]; then
    shift
    tests=$(echo "$*" | tr ' ' '\n' | sed -n 's/^+test=//p')
    tests=${tests:-end_then_reset config_end_then_reset core_reset_drop stop_reset_drop}
    for depth in ${ORDER_DEPTHS:-4 5 6}; do
        dir=${BUILD_DIR:-$root/build/l2-order}/$(echo "$rtl_dir" | tr '/' '_')_depth$depth
        mkdir -p "$dir"
        echo "order: RTL $rtl_dir, FIFO_DEPTH $depth"
        if ! verilator --binary --timing -j 4 --assert -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
            -Wno-PINCONNECTEMPTY --timescale 1ns/1ps --top-module reset_order_tb -DFIFO_DEPTH=$depth -Mdir "$dir/order" \
            "$root/tests/lane/reset_order_tb.sv" $sources $cell_models > "$dir/order.build.log" 2>&1; then
            echo "order: FAIL (build, see $dir/order.build.log)"
            status=1
            continue
        fi
        for test in $tests; do
            log=$dir/order_$test.log
            started=$(date +%s.%N)
            timeout 600 "$dir/order/Vreset_order_tb" +test=$test > "$log" 2>&1
            code=$?
            wall=$(awk -v start="$started" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
            last=$(grep -E '^(PASS|FAIL):' "$log" | tail -1)
            grep -E "^(end taken one cycle|end taken one cycle before the lane reset with|flow packets stored closed|configuration accesses carried|core resets:|core resets: cases by|lane resets in a clock stop)" "$log"
            if [ $code -eq 0 ] && [ "${last%%,*}" = "PASS: $test" ]; then
                echo "order $test depth $depth: PASS (wall ${wall} s, see $log)"
            else
                echo "${last:-no result line}"
                grep -E ' FAIL ' "$log" | head -12
                echo "order $test depth $depth: FAIL (exit $code, wall ${wall} s, see $log)"
                status=1
            fi
        done
    done
    exit $status
fi

# short first words behind packets that leave chosen bytes in the gearbox (run.sh stale)
if [ "${1:-}" = stale ]; then
    shift
    build=${BUILD_DIR:-$root/build/stale}/$(echo "$rtl_dir" | tr '/' '_')
    mkdir -p "$build"
    echo "stale: RTL $rtl_dir"
    if ! verilator --binary --timing -j 2 --assert -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
        -Wno-PINCONNECTEMPTY --timescale 1ns/1ps --top-module stale_type_tb -Mdir "$build/stale" \
        "$root/tests/lane/stale_type_tb.sv" $sources $cell_models > "$build/stale.build.log" 2>&1; then
        echo "stale: FAIL (build, see $build/stale.build.log)"
        exit 1
    fi
    log=$build/stale.log
    started=$(date +%s.%N)
    timeout 300 "$build/stale/Vstale_type_tb" "$@" > "$log" 2>&1
    code=$?
    wall=$(awk -v start="$started" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
    last=$(grep -E '^(PASS|FAIL):' "$log" | tail -1)
    if [ $code -eq 0 ] && [ "${last%%,*}" = "PASS: stale" ] && ! grep -q '^FAIL' "$log"; then
        echo "$last"
        echo "stale: PASS (wall ${wall} s, see $log)"
    else
        echo "${last:-no result line}"
        grep -E '^case .* FAIL' "$log" | head -20
        echo "stale: FAIL (exit $code, wall ${wall} s, see $log)"
        status=1
    fi
    exit $status
fi

# every packet length at the shortest spacing, frame glitches, configuration packets and the four-context case,
# flow responses up to the worst latency (run.sh spacing +worst_response=N)
if [ "${1:-}" = spacing ]; then
    shift
    build=${BUILD_DIR:-$root/build/spacing}/$(echo "$rtl_dir" | tr '/' '_')
    mkdir -p "$build"
    echo "spacing: RTL $rtl_dir"
    if ! verilator --binary --timing -j 2 --assert -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
        -Wno-PINCONNECTEMPTY --timescale 1ns/1ps --top-module spacing_tb -Mdir "$build/spacing" \
        "$root/tests/lane/spacing_tb.sv" $sources $cell_models > "$build/spacing.build.log" 2>&1; then
        echo "spacing: FAIL (build, see $build/spacing.build.log)"
        exit 1
    fi
    log=$build/spacing$(echo "$*" | tr -d '+' | tr ' =' '__' | sed 's/^./_&/').log
    started=$(date +%s.%N)
    timeout 1200 "$build/spacing/Vspacing_tb" "$@" > "$log" 2>&1
    code=$?
    wall=$(awk -v start="$started" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
    last=$(grep -E '^(PASS|FAIL):' "$log" | tail -1)
    grep -E '^(request delay:|writer contexts held|four contexts:|glitch streams:|configuration packets:)' "$log"
    if [ $code -eq 0 ] && [ "${last%%,*}" = "PASS: spacing" ] && ! grep -q ' ERROR ' "$log"; then
        echo "$last"
        echo "spacing: PASS (wall ${wall} s, see $log)"
    else
        echo "${last:-no result line}"
        grep -E '^latency .* cases failed' "$log" | grep -v ': 0 of '
        grep -E ' ERROR ' "$log" | head -10
        echo "spacing: FAIL (exit $code, wall ${wall} s, see $log)"
        status=1
    fi
    exit $status
fi

mkdir -p "$build"

# hash unit
if verilator --binary --timing -j 4 --assert -Wno-WIDTHEXPAND --top-module hash_tb -Mdir "$build/hash" \
    "$root/tests/lane/hash_tb.sv" "$rtl/lane/cap_lane_hash.v" > "$build/hash.build.log" 2>&1; then
    "$build/hash/Vhash_tb" > "$build/hash.log" 2>&1
    if [ $? -eq 0 ] && grep -q '^PASS' "$build/hash.log"; then echo "hash: PASS"; else echo "hash: FAIL (see $build/hash.log)"; status=1; fi
else
    echo "hash: FAIL (build, see $build/hash.build.log)"
    status=1
fi

# partition from its pins
if verilator --binary --timing -j 4 --assert -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    -Wno-PINCONNECTEMPTY --timescale 1ns/1ps --top-module lane_tb -Mdir "$build/lane" \
    "$root/tests/lane/lane_tb.sv" $sources $cell_models > "$build/lane.build.log" 2>&1; then
    "$build/lane/Vlane_tb" "$@" > "$build/lane.log" 2>&1
    if [ $? -eq 0 ] && grep -q '^PASS' "$build/lane.log"; then echo "lane: PASS"; else echo "lane: FAIL (see $build/lane.log)"; status=1; fi
else
    echo "lane: FAIL (build, see $build/lane.build.log)"
    status=1
fi

exit $status
