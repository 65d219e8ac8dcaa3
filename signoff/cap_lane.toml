include = "signoff/cap_lane.limits.toml"
design = "designs/cap_lane.json"

[files]
synth = "build/cap_lane/synth.v"
def = "build/cap_lane/final.def"
gds = "build/cap_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cap_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cap_lane_shift.sdc"]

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

[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [0.32, 0.68]
both_edges = true
against = "pin"

[[timing.port]]
name = "lane_frame"
modes = ["func"]
input_ns = [0.32, 0.68]
both_edges = true
against = "pin"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 62]
output_pct = [0, 62]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
