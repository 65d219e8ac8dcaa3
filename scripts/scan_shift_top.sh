#!/bin/bash
# Shifts a random pattern through all 36 scan chains of the top in Icarus, with the eight partitions'
# netlists inside, and fails on any mismatch or on any input it cannot use.
set -euo pipefail

netlist=${1:-build/dojran_cap/final.v}
chains=${2:-build/dojran_cap/scan_chains.txt}
partition=${3:-build/cap_lane/final.v}
partition_chains=${4:-build/cap_lane/scan_chains.txt}
work=${SCAN_WORK:-build/dojran_cap/scan_shift}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
macros="tb/models/fakeram7_256x256.v tb/models/fakeram7_256x32.v"
gates="$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v $models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
    $models/asap7sc7p5t_AO_RVT_TT_201020.v $models/asap7sc7p5t_OA_RVT_TT_201020.v $models/empty.v"
sequential=$models/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "scan shift FAIL: $*" >&2
    exit 1
}

# inputs and tools
for file in "$netlist" "$chains" "$partition" "$partition_chains" $macros $gates "$sequential"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work"
rm -f "$work/shift" "$work/shift.log" "$work/chains.txt"

# chain table
# Chains 0 to 31 are the partition's four chains, taken through the top's ports scan_in[4 * lane + chain];
# chains 32 to 35 are the top's own.
awk '
    FNR == 1 { list++ }
    $1 != "chain" { next }
    NF < 8 || $5 != "edge" || ($6 != "rise" && $6 != "fall") || $7 != "length" || $8 !~ /^[0-9]+$/ {
        printf "%s: unparsed line: %s\n", FILENAME, $0 > "/dev/stderr"; bad = 1; exit 1
    }
    list == 1 && $2 ~ /^[0-3]$/ { for (lane = 0; lane < 8; lane++) print 4 * lane + $2, $8, $6 == "fall"; next }
    list == 2 && $2 ~ /^3[2-5]$/ { print $2, $8, $6 == "fall"; next }
    { printf "%s: chain %s is out of range\n", FILENAME, $2 > "/dev/stderr"; bad = 1; exit 1 }
    END { exit bad }
' "$partition_chains" "$chains" > "$work/chains.txt" || fail "chain lists $partition_chains and $chains are unusable"
count=$(cut -d' ' -f1 "$work/chains.txt" | sort -un | wc -l)
rows=$(wc -l < "$work/chains.txt")
[ "$count" -eq 36 ] && [ "$rows" -eq 36 ] || fail "$rows chains listed, $count distinct, not 36"
longest=$(awk '$2 > longest { longest = $2 } END { print longest }' "$work/chains.txt")

# cell models
# The sequential models lose their specify blocks, whose path delays slow the run many times over,
# so the timing checks' delayed pin copies become the pins themselves, and each flop's two storage
# primitives become one edge block, which still stores an unknown on an unknown clock edge. Flop
# outputs change 10 ps after the clock so that the shift cannot race the zero-delay clock buffers;
# hold belongs to timing analysis.
python3 - "$sequential" "$models" "$netlist" "$partition" > "$work/cells.v" <<'PYTHON' || fail "cell models could not be prepared"
import glob
import re
import sys

sequential, models, *netlists = sys.argv[1:]


def untimed(found):
    name, body = found.group(1), found.group(0)
    if "// Timing" not in body:
        return body
    head, tail = body.split("// Timing", 1)
    if "endspecify" not in tail:
        sys.exit("no specify block in %s" % name)
    pins = re.findall(r"\w+", " ".join(re.findall(r"^\s*input\s+([^;]+);", head, re.M)))
    for pin in pins:
        head = re.sub(r"\bdelayed_%s\b" % pin, pin, head)
    head = re.sub(r"^\s*wire ([\w, ]+);\n", lambda line: "" if set(re.findall(r"\w+", line.group(1))) <= set(pins) else line.group(0),
                  head, flags=re.M)
    if name.startswith(("DFFH", "DFFL", "SDF")):
        head, pairs = re.subn(r"altos_dff_err \(xcr_0, (\w+), (\w+)\);\s*altos_dff \((\w+), notifier, \1, \2, xcr_0\);",
                              r"reg state;\n\talways @(posedge \1) state <= \1 === 1'b1 ? \2 : 1'bx;\n\tassign \3 = state;", head)
        head, outputs = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", head, flags=re.M)
        if pairs != 1 or outputs != 1:
            sys.exit("%s does not have the expected storage and output" % name)
    return head.rstrip() + "\nendmodule"


print("`timescale 1ns/10ps")
print(re.sub(r"^module (\w+) .*?^endmodule", untimed, open(sequential).read(), flags=re.S | re.M))

used = set()
for netlist in netlists:
    used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_L)\s", open(netlist).read(), re.M))
text = "".join(open(name).read() for name in sorted(glob.glob(models + "/asap7sc7p5t_*.v")))
for cell in sorted(used):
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

# compile and run
iverilog -g2012 -o "$work/shift" -s scan_shift_top_tb -Pscan_shift_top_tb.LONGEST=$longest \
    tests/scan/scan_shift_top_tb.v "$netlist" "$partition" $macros "$work/cells.v" $gates || fail "compilation of $netlist failed"
timeout ${SCAN_TIMEOUT:-1800} vvp -n "$work/shift" +chains="$work/chains.txt" | tee "$work/shift.log" \
    || fail "simulation stopped or timed out"
grep -q "^scan shift PASS" "$work/shift.log" || fail "no pass line in $work/shift.log"
