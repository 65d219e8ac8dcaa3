include = "signoff/dojran_cap_eco3.limits.toml"
design = "designs/dojran_cap_eco3.json"
patience = 3

# -D partition=build/cap_lane_eco2 runs against release 1.2's partition, which stands in until the changed one is built
[vars]
partition = "build/cap_lane_eco3"

# The top's own RTL is the same in release 1.3, so its synthesis stays the released one.
[files]
synth = "build/dojran_cap/synth.v"
def = "build/dojran_cap_eco3/final.def"
gds = "build/dojran_cap_eco3/final.gds"

# release 1.2's routed top with the changed partition's abstract and views
# The start is release 1.2's top netlist: the top's DEF equals release 1.2's byte for byte, and the
# check cannot compare a layout with itself. Placement, pins and wires are compared as DEFs by the
# project's own check frozen-dojran_cap_eco3.
[frozen]
start = "build/dojran_cap_eco2/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the partition keeps its pins, outline and pin order, so the top keeps every cell and connection of release 1.2 and takes the new abstract and views alone"

# the swap adds no cell, since the top's netlist is release 1.2's
[[goal]]
figure = "cells_added"
max = 0

# no cell or partition of the top moves, since the partition's outline is release 1.2's
[[goal]]
figure = "cells_moved"
max = 0

# no net is rerouted, since release 1.2's wires meet the changed abstract's pins and clear its obstructions
[[goal]]
figure = "nets_rerouted"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/dojran_cap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dojran_cap_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after the first global placement"

[[macro]]
name = "cap_lane"
lef = "$partition/views/cap_lane.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/views/cap_lane_SS.lib", typical = "$partition/views/cap_lane_TT.lib", fast = "$partition/views/cap_lane_FF.lib" }
report = "build/signoff/cap_lane_eco3/report.json"

[[timing.clock]]
name = "core_clk_neighbours"
modes = ["func"]
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# the tester holds the functional inputs through a shift and changes them at 10% of the scan period at the earliest
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [10, 40]
output_pct = [0, 40]

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "the raw core reset pin enters only the core reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["lane_rst_n"]
to = ["u_lane*.lane_rst_n"]
reason = "the raw lane reset pin runs through its port buffer to the partition's lane_rst_n pin alone, where the partition's reset synchronizers of the lane and core clocks take it; the partition's crossings check covers them"

# bench runs beyond the twelve of the design's JSON, for the coverage and mutant checks
[[extra_bench]]
top = "dojran_cap_tb"
files = ["tb/dojran_cap_tb.sv"]
plusargs = ["+test=flow_runt", "+test=odd_abort", "+test=unaligned", "+test=clock_stop"]
