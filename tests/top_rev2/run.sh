#!/bin/bash
# Top bench runs of revision 2.0, built once with the probes inside the design; passes only if every run passes.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:?name an output folder}
shift
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(flow_contention cross_lane_order open_two runt_laps order_boundary lap_boundary second_entry walker_wait
    late_head reset_after_end core_reset_status walk_limit_writes)
cells=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}/verilog/stdcell
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"
# a fresh build, since objects of another RTL tree in the same folder can survive an incremental one
rm -rf "$out/obj"

verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --assert +define+INTERNAL_CHECKS \
    --top-module dojran_cap_tb --Mdir "$out/obj" -o bench \
    tb/dojran_cap_tb.sv "$rtl"/common/*.v "$rtl"/lane/*.v "$rtl"/top/*.v tb/models/*.v \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "build: FAIL"; exit 1; }

# a run is a test name, optionally with its own plusargs after a comma: lap,+seed=2
failed=0
for run in "${runs[@]}"; do
    test=${run%%,*}
    extra=()
    [ "$run" = "$test" ] || IFS=, read -r -a extra <<< "${run#*,}"
    log="$out/$(echo "$run" | tr ',+=' '_._').log"
    status=0
    start=$(date +%s)
    timeout 900 "$out/obj/bench" +test="$test" "${extra[@]}" ${BENCH_ARGS:-} +period_ns=0.941 > "$log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    grep -E 'ERROR|Error|FLOW_RESPONSE|HELD|OPEN_TWO|ORDER_BOUNDARY|LAP_BOUNDARY|SECOND_ENTRY|WALKER_WAIT|TRIGGER_LATENCY|LATE_HEAD|LOOKUP_READ|RESET_AFTER_END|CORE_RESET_STATUS|WALK_LIMIT_WRITES' "$log" | head -30 || true
    if [ "$status" -ne 0 ] || ! grep -qx 'BENCH PASS' "$log"; then
        echo "$run: FAIL (exit $status, $seconds s)"
        failed=1
    else
        echo "$run: pass ($seconds s)"
    fi
done
exit $failed
