#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

RTL_DIR=${RTL_DIR:-rtl}
work=build/review_eco3/$(echo "$RTL_DIR" | tr '/' '_')

lane_files="cap_lane.v cap_lane_capture.v cap_lane_config.v cap_lane_fifo.v cap_lane_front.v cap_lane_gearbox.v
            cap_lane_hash.v cap_lane_parser.v cap_lane_regs.v cap_lane_writer.v"
common_files="cap_clock_gate.v cap_clock_mux.v cap_reset_sync.v cap_sync.v"

sources=()
for f in $lane_files; do
    sources+=("$RTL_DIR/lane/$f")
done
for f in $common_files; do
    sources+=("$RTL_DIR/common/$f")
done
for f in "${sources[@]}"; do
    if [ ! -f "$f" ]; then
        echo "FAIL build: $f is missing"
        exit 1
    fi
done

if ! command -v verilator > /dev/null; then
    echo "FAIL build: verilator not found"
    exit 1
fi

rm -rf "$work"
mkdir -p "$work"

# two build jobs and one simulation thread, since a layout run holds the other cores
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH \
        --top-module review_eco3_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work/obj" -o sim \
        tests/review_eco3/review_eco3_tb.sv "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "FAIL build: verilator stopped, see $work/build.log"
    exit 1
fi

timeout 300 "$work/obj/sim" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log" | grep -v '^- ' | grep -v '^\$finish'

passed=$(grep -c '^PASS ' "$work/sim.log")
failed=$(grep -c '^FAIL ' "$work/sim.log")
total=$(sed -n 's/^CASES \([0-9]*\) FAILED.*/\1/p' "$work/sim.log")

if [ "$status" -ne 0 ]; then
    echo "FAIL run: the simulation ended with status $status"
    exit 1
fi
if ! grep -q '^DONE$' "$work/sim.log" || [ -z "$total" ]; then
    echo "FAIL run: the simulation stopped before its last case"
    exit 1
fi
if [ "$((passed + failed))" -ne "$total" ] || [ "$passed" -eq 0 ]; then
    echo "FAIL run: $passed passed and $failed failed out of $total cases"
    exit 1
fi

echo "summary: $passed passed, $failed failed, RTL_DIR=$RTL_DIR"
[ "$failed" -eq 0 ]
