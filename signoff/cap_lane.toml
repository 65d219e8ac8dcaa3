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

# In shift mode the core-clock registers take the scan clock through the core_clk pin, under a clock of
# their own; it is held to the scan clock's period and uncertainty.
[[timing.clock]]
name = "scan_clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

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

[[crossing]]
scheme = "synchroniser"
from = ["flow_ready_in", "u_front.acknowledge", "u_front.count_restart", "u_front.core_run", "u_front.discard_gray", "u_front.drop_gray", "u_front.start_gray", "u_front.request", "u_front.u_fifo.read_gray", "u_front.u_fifo.write_gray"]
reason = "levels of the reset handshake, the count restart flag and flow_ready, the Gray-coded discard, drop and packet-start counts and the FIFO's Gray pointers, each through cap_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lane_rst_n"]
to = ["u_front.u_lane_reset.stage1", "u_front.u_lane_reset_core.stage1"]
reason = "the raw lane reset pin enters only the reset synchronizers of the lane and core clocks"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_fifo.entry[*].word"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and it stays unchanged until the synchronized read pointer has passed it"
