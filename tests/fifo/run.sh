#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/l1/fifo}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
source=${FIFO_SOURCE:-$root/rtl/lane/cap_lane_fifo.v}
status=0

for depth in 3 4 5 6; do
    dir=$build/depth$depth
    mkdir -p "$dir"
    if ! verilator --binary --timing -j 4 -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY --timescale 1ns/1ps \
        --top-module fifo_tb -GDEPTH=$depth -Mdir "$dir/obj" \
        "$root/tests/fifo/fifo_tb.sv" \
        "$source" \
        "$root/rtl/common/cap_sync.v" \
        "$root/rtl/common/cap_clock_gate.v" \
        -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$dir/build.log" 2>&1; then
        echo "depth $depth: FAIL (build, see $dir/build.log)"
        status=1
        continue
    fi
    "$dir/obj/Vfifo_tb" > "$dir/run.log" 2>&1
    code=$?
    result=$(grep -o 'RESULT.*' "$dir/run.log")
    case "$result" in
        "RESULT depth $depth pass"*)
            if [ $code -eq 0 ]; then
                echo "depth $depth: PASS (${result#RESULT depth $depth pass })"
            else
                echo "depth $depth: FAIL (exit $code)"
                status=1
            fi
            ;;
        *)
            echo "depth $depth: FAIL (${result:-no result}, see $dir/run.log)"
            status=1
            ;;
    esac
done

exit $status
