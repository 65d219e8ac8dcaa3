include = "signoff/dojran_cap.limits.toml"
design = "design.json"
patience = 3

# the partition's final views, or its placed ones in the early check (-D partition_views=build/cap_lane)
[vars]
partition_views = "build/cap_lane/views"

[files]
synth = "build/dojran_cap/synth.v"
def = "build/dojran_cap/final.def"
gds = "build/dojran_cap/final.gds"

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
lef = "$partition_views/cap_lane.lef"
gds = "build/cap_lane/final.gds"
lib = { slow = "$partition_views/cap_lane_SS.lib", typical = "$partition_views/cap_lane_TT.lib", fast = "$partition_views/cap_lane_FF.lib" }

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

# bench runs beyond the twelve of design.json, for the coverage and mutant checks
[[extra_bench]]
top = "dojran_cap_tb"
files = ["tb/dojran_cap_tb.sv"]
plusargs = ["+test=flow_runt", "+test=odd_abort", "+test=unaligned", "+test=clock_stop", "+test=discard_exact", "+test=cross_lane_order", "+test=runt_laps", "+test=second_entry", "+test=reset_after_end", "+test=core_reset_status"]
