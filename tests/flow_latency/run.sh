#!/bin/bash
# Worst flow response of the top's flow table in core edges, checked against the figures derived from the RTL.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/flow_latency}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"

# expected maxima: eight lanes alone, with the walker, with scrubber clears, with both
# Walker lookups and scrubber clears take only cycles that no lane request waits for, so all four are 26.
expect_lanes=${EXPECT_LANES:-26}
expect_walker=${EXPECT_WALKER:-26}
expect_scrubber=${EXPECT_SCRUBBER:-26}
expect_both=${EXPECT_BOTH:-26}
expect_max=${EXPECT_MAX:-26}

verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --assert \
    --top-module flow_latency_tb --Mdir "$out/obj" -o flow_latency \
    "$rtl"/top/cap_flow_arbiter.v "$rtl"/top/cap_flow_table.v "$rtl"/common/cap_flow_bank.v \
    tb/models/fakeram7_256x32.v tests/flow_latency/flow_latency_tb.sv \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "flow latency: FAIL (build)"; exit 1; }

status=0
timeout 900 "$out/obj/flow_latency" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [ "$status" -ne 0 ]; then
    echo "flow latency: FAIL (exit $status)"
    exit 1
fi

failed=0

check() {
    local label=$1 expected=$2 measured
    measured=$(grep -E "^FLOW_LATENCY ${label}max [0-9]+" "$out/run.log" | sed -E 's/.* max ([0-9]+).*/\1/') || true
    if [ -z "$measured" ]; then
        echo "flow latency: no line for '${label}max'"
        failed=1
    elif [ "$measured" -ne "$expected" ]; then
        echo "flow latency: '${label}max' is $measured edges, expected $expected"
        failed=1
    fi
}

check "group lanes " "$expect_lanes"
check "group walker " "$expect_walker"
check "group scrubber " "$expect_scrubber"
check "group both " "$expect_both"
check "" "$expect_max"

if [ "$failed" -ne 0 ]; then
    echo "flow latency: FAIL"
    exit 1
fi
echo "flow latency: pass, max $expect_max edges"
