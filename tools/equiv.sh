#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

level=${1:-cap_lane}
netlist=${EQUIV_NETLIST:-build/$level/global_place.v}
# EQUIV_VIA names the netlist of the same RTL's synthesis. The RTL is then compared with it, and it
# with the netlist register by register, so that the register search runs against the netlist that
# the hints describe.
via=${EQUIV_VIA:-}
stages=${EQUIV_STAGES:-build/$level/stages}
rtl=${EQUIV_RTL:-rtl}
work_dir=${EQUIV_WORK:-build/$level/equiv}
budget=${EQUIV_BUDGET:-600}
reset_cycles=${EQUIV_RESET_CYCLES:-4}
threads=${THREADS:-4}
lib_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM

for input in "$netlist" $via "$stages/hints.lec" "$stages/ladder.txt"; do
    if [ ! -s "$input" ]; then
        echo "$input is missing" >&2
        exit 1
    fi
done

# eqcheck refuses a path through a link and inputs in its working folder
mkdir -p "$work_dir"
work=$(realpath "$work_dir")
rm -rf "$work/inputs" "$work/report.json" "$work/equiv.log" "$work/findings.txt" "$work/report_paired.json" "$work/equiv_paired.log"
mkdir -p "$work/inputs"
cp -r "$stages" "$work/inputs/stages"

# slow corner cells, unpacked
libs=""
for vt in LVT RVT; do
    for file in $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*; do
        name=$(basename "$file" .gz)
        case "$file" in
            *.gz) gzip -dc "$file" > "$work/inputs/$name" ;;
            *) cp "$file" "$work/inputs/$name" ;;
        esac
        libs="$libs inputs/$name"
    done
done
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$work/$lib"; done)
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)

# reference without the scan outputs
sources=$(ls $rtl/common/*.v $rtl/lane/*.v | sort)
$GATESYN ref --top $level $lib_flags --threads $threads --remove-port scan_out \
    -o "$work/inputs/ref.v" --findings "$work/findings.txt" $sources

# netlist copy without the scan outputs
# Until the chains are stitched each open scan input is tied low; scan_en holds it unseen.
# A netlist of synthesis has no scan flops, and then none is tied.
copy_netlist() {
python3 - "$1" "$2" <<'COPY'
import re
import sys

text = open(sys.argv[1]).read()

header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if ports.count("scan_out") != 1:
    sys.exit("the netlist has no single scan_out port")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, found = re.subn(r"^(\s*)output(\s+\[3:0\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if found != 1:
    sys.exit("the netlist has no single scan_out declaration")

flop = re.compile(r"(\bSDF[HL]x\d_ASAP7_75t_[LRS]\s+\S+\s+\()(.*?\);)", re.S)
count = 0
def tie(match):
    global count
    count += 1
    if ".SI(" in match.group(2):
        return match.group(0)
    return match.group(1) + ".SI(1'b0),\n    " + match.group(2)
text = flop.sub(tie, text)
cells = len(re.findall(r"^\s*SDF\w+\s", text, re.M))
plain = len(re.findall(r"^\s*DFF\w+\s", text, re.M))
if count != cells:
    sys.exit("scan flops read: %d of %d" % (count, cells))
if cells and plain:
    sys.exit("%d scan flops beside %d flops without scan" % (cells, plain))
if not cells and not plain:
    sys.exit("the netlist has no flops")

open(sys.argv[2], "w").write(text)
if cells:
    print("%s: scan flops: %d" % (sys.argv[1], count))
else:
    print("%s: flops without scan: %d" % (sys.argv[1], plain))
COPY
}

if [ -n "$via" ]; then
    copy_netlist "$via" "$work/inputs/net.v"
    copy_netlist "$netlist" "$work/inputs/routed.v"
else
    copy_netlist "$netlist" "$work/inputs/net.v"
fi

# job
# Both resets are held together for a few ticks of each clock, as the lane and core sides leave reset through synchronizers.
# An x of the RTL is taken as any value. They come from selects past the end of a vector, such as a FIFO
# entry past the last at a depth of 6, and with the x left free no register relation was found in 500 s.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'lane_fclk', 'scan_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
reset: {core_rst_n: 0, lane_rst_n: 0}
reset_cycles: $reset_cycles
settle_on: each_clock
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# second job: the netlist of synthesis against the routed one, register by register from the first
# frame, which with the first job's claim carries the RTL's behaviour after reset to the routed netlist
if [ -n "$via" ]; then
    cat > "$work/job_paired.yaml" <<JOB
input_paths: ['inputs/net.v', 'inputs/routed.v']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: strict
registers: paired
clock: ['core_clk', 'lane_fclk', 'scan_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: $threads
budget_wall_s: $budget
report_json: 'report_paired.json'
log_file: 'equiv_paired.log'
JOB
fi

cd "$work"
start=$(date +%s)
status=0
timeout $((budget + 60)) $EQCHECK --config job.yaml || status=$?
echo "equivalence of $level, RTL against ${via:-$netlist}: exit $status after $(( $(date +%s) - start )) s"
if [ -n "$via" ]; then
    start=$(date +%s)
    paired=0
    timeout $((budget + 60)) $EQCHECK --config job_paired.yaml || paired=$?
    echo "equivalence of $level, $via against $netlist, register by register: exit $paired after $(( $(date +%s) - start )) s"
    [ $paired -eq 0 ] || status=$paired
fi
exit $status
