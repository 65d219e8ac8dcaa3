#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/t3/export}
seed=${SEED:-1}
mkdir -p "$out"

# the bench drives the units' inputs with non-blocking assignments from its initial block on purpose
verilator --binary --timing --assert --build-jobs 4 --timescale 1ns/1ps -Wno-INITIALDLY \
    --x-assign unique --x-initial unique \
    --top-module tb_export --Mdir "$out/obj" -o tb_export \
    rtl/top/cap_export.v rtl/top/cap_config.v tests/export/tb_export.sv \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/tb_export" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$out/run.log"
grep -q '^export: [0-9]* passed, 0 failed$' "$out/run.log"
