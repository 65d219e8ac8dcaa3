#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/l2}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
status=0
mkdir -p "$build"

# hash unit
if verilator --binary --timing -j 4 --assert -Wno-WIDTHEXPAND --top-module hash_tb -Mdir "$build/hash" \
    "$root/tests/lane/hash_tb.sv" "$root/rtl/lane/cap_lane_hash.v" > "$build/hash.build.log" 2>&1; then
    "$build/hash/Vhash_tb" > "$build/hash.log" 2>&1
    if [ $? -eq 0 ] && grep -q '^PASS' "$build/hash.log"; then echo "hash: PASS"; else echo "hash: FAIL (see $build/hash.log)"; status=1; fi
else
    echo "hash: FAIL (build, see $build/hash.build.log)"
    status=1
fi

# partition from its pins
if verilator --binary --timing -j 4 --assert -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    -Wno-PINCONNECTEMPTY --timescale 1ns/1ps --top-module lane_tb -Mdir "$build/lane" \
    "$root/tests/lane/lane_tb.sv" \
    "$root"/rtl/lane/cap_lane*.v \
    "$root/rtl/common/cap_sync.v" \
    "$root/rtl/common/cap_reset_sync.v" \
    "$root/rtl/common/cap_clock_gate.v" \
    "$root/rtl/common/cap_clock_mux.v" \
    -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$build/lane.build.log" 2>&1; then
    "$build/lane/Vlane_tb" "$@" > "$build/lane.log" 2>&1
    if [ $? -eq 0 ] && grep -q '^PASS' "$build/lane.log"; then echo "lane: PASS"; else echo "lane: FAIL (see $build/lane.log)"; status=1; fi
else
    echo "lane: FAIL (build, see $build/lane.build.log)"
    status=1
fi

exit $status
