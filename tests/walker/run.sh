#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/t2/walker}
seed=${SEED:-1}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"

verilator --binary --timing --build-jobs 4 -Wno-fatal --assert \
    --x-assign unique --x-initial unique \
    --top-module tb_walker --Mdir "$out/obj" -o tb_walker \
    "$rtl"/top/cap_ring_column.v "$rtl"/top/cap_read_tree.v "$rtl"/top/cap_open_packets.v "$rtl"/top/cap_walker.v \
    "$rtl"/common/cap_ring_bank.v tb/models/fakeram7_256x256.v tests/walker/tb_walker.sv \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

run() {
    "$out/obj/tb_walker" +verilator+seed+"$seed" +verilator+rand+reset+2 "$@"
}

misses=0

run > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q '^walker: passed$' "$out/run.log" || { echo "miss: main run"; misses=$((misses + 1)); }

# each check must fail on a bad input
expect_fail() {
    local name=$1 pattern=$2
    shift 2
    if run "$@" > "$out/$name.log" 2>&1; then
        echo "miss: $name passed"
        misses=$((misses + 1))
    elif grep -q "$pattern" "$out/$name.log"; then
        echo "walker: $name fails as expected"
    else
        echo "miss: $name failed without '$pattern'"
        misses=$((misses + 1))
    fi
}

expect_fail bad_slot 'write_in_slot' +bad_slot
expect_fail corrupt_word 'error: word' +corrupt_word
expect_fail slow_credit 'error: export rate' +credit_delay=24

exit $misses
