#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

level=${1:-cap_lane}
netlist=build/$level/global_place.v
budget=${EQUIV_BUDGET:-600}
threads=${THREADS:-4}
lib_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM

if [ ! -s "$netlist" ]; then
    echo "$netlist is missing" >&2
    exit 1
fi

# eqcheck refuses a path through a link and inputs in its working folder
mkdir -p build/$level/equiv
work=$(realpath build/$level/equiv)
rm -rf "$work/inputs" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/inputs"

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

sources=$(ls rtl/common/*.v rtl/lane/*.v | sort)
$GATESYN ref --top $level $lib_flags --threads $threads -o "$work/inputs/ref.v" --findings "$work/findings.txt" $sources
# The chains are stitched later, so each open scan input is tied low in the copy; scan_en holds it unseen.
python3 - "$netlist" "$work/inputs/net.v" <<'TIE'
import re
import sys
text = open(sys.argv[1]).read()
flop = re.compile(r"(\bSDF\w+\s+\S+\s+\()(.*?\);)", re.S)
tied = flop.sub(lambda m: m.group(0) if ".SI(" in m.group(2) else m.group(1) + ".SI(1'b0),\n    " + m.group(2), text)
open(sys.argv[2], "w").write(tied)
TIE

# scan_en is held low: the chains are not compared, only the function
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'lane_fclk', 'scan_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
start=$(date +%s)
status=0
timeout $((budget + 60)) $EQCHECK --config job.yaml || status=$?
echo "equivalence of $level: exit $status after $(( $(date +%s) - start )) s"
exit $status
