#!/bin/bash
# four-state runs of the top bench: each must pass with every control output known after core reset
set -uo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_DIR:-build/xcheck}
rtl=${XCHECK_RTL:-rtl}
limit=${XCHECK_TIMEOUT:-600}
threads=${THREADS:-4}
cells=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}/verilog/stdcell
tests="core_reset config"

if ! command -v poppy > /dev/null; then
    echo "xcheck: poppy not found" >&2
    exit 1
fi

sources=(tb/dojran_cap_tb.sv $rtl/common/*.v $rtl/lane/*.v $rtl/top/*.v tb/models/*.v
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")

for source in "${sources[@]}"; do
    if [ ! -s "$source" ]; then
        echo "xcheck: $source is missing" >&2
        exit 1
    fi
done

mkdir -p "$out"
failed=0

for test in $tests; do
    log=$out/$test.log
    timeout "$limit" poppy sim --top dojran_cap_tb --threads "$threads" --build-threads "$threads" \
        --cache "$out/cache" "${sources[@]}" +test="$test" +period_ns=0.941 > "$log" 2>&1
    status=$?

    # the bench reports an unknown control output as an error line
    unknown=$(grep -c 'ERROR.*unknown' "$log")
    reasons=()

    if [ "$status" -eq 124 ]; then
        reasons+=("timed out after $limit s")
    elif [ "$status" -ne 0 ]; then
        reasons+=("exited with $status")
    fi
    if [ "$unknown" -ne 0 ]; then
        reasons+=("$unknown unknown control outputs")
    fi
    if [ "$(grep -c '^BENCH ' "$log")" -ne 1 ] || ! grep -qx 'BENCH PASS' "$log"; then
        reasons+=("no BENCH PASS")
    fi

    if [ ${#reasons[@]} -eq 0 ]; then
        echo "xcheck: $test passed"
        continue
    fi

    failed=1
    grep -m 5 'ERROR' "$log"
    tail -n 2 "$log"
    for reason in "${reasons[@]}"; do
        echo "xcheck: $test failed: $reason"
    done
done

exit $failed
