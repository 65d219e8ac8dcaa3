#!/bin/bash
# Shifts a random pattern through every scan chain of a netlist of the partition in Icarus
# and fails on any mismatch; the chain lengths come from the stitching stage's list.
set -euo pipefail

netlist=${1:-build/cap_lane/final.v}
chains=${2:-build/cap_lane/scan_chains.txt}
work=${SCAN_WORK:-build/cap_lane/scan_shift}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# The kit's models cover the regular-vt cells only; each low-vt cell becomes a wrapper of its twin.
python3 - "$netlist" "$models" > "$work/low_vt.v" <<'PYTHON'
import glob
import re
import sys

netlist, models = sys.argv[1:3]
used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_L)\s", open(netlist).read(), re.M)))
text = "".join(open(name).read() for name in sorted(glob.glob(models + "/asap7sc7p5t_*.v")))
for cell in used:
    twin = cell[:-1] + "R"
    found = re.search(r"^module %s \(([^)]*)\);(.*?)^endmodule" % twin, text, re.S | re.M)
    if not found:
        sys.exit("no model for %s" % twin)
    ports = [port.strip() for port in found.group(1).split(",")]
    print("module %s (%s);" % (cell, ", ".join(ports)))
    for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", found.group(2), re.M):
        print("    %s %s;" % (direction, names))
    print("    %s twin (%s);" % (twin, ", ".join(".%s(%s)" % (port, port) for port in ports)))
    print("endmodule")
PYTHON

lengths=$(awk '$1 == "chain" && $7 == "length" { printf "-Pscan_shift_tb.LENGTH%s=%s ", $2, $8 }' "$chains")
if [ "$(echo "$lengths" | wc -w)" -ne 4 ]; then
    echo "scan shift FAIL: $chains does not list four chains" >&2
    exit 1
fi

iverilog -g2012 -gspecify -o "$work/shift" -s scan_shift_tb $lengths \
    tests/scan/scan_shift_tb.v "$netlist" "$work/low_vt.v" \
    "$models"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$models"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    "$models"/asap7sc7p5t_AO_RVT_TT_201020.v "$models"/asap7sc7p5t_OA_RVT_TT_201020.v \
    "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v
vvp -n "$work/shift" | tee "$work/shift.log"
grep -q "^scan shift PASS" "$work/shift.log"
