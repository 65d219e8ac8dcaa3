include = "signoff/cap_lane_eco2.limits.toml"
design = "designs/cap_lane_eco2.json"

[files]
synth = "build/cap_lane_eco2/synth.v"
def = "build/cap_lane_eco2/final.def"
gds = "build/cap_lane_eco2/final.gds"

# the functional change of release 1.2 on the routed partition of release 1.1
# Release 1.1's armed flag and its two gates are removed, and its acknowledge copy is renamed for the
# restart flag that it now follows; the new flops are the restart flag and its synchronizer.
[frozen]
start = "build/cap_lane_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_front.count_restart$_DFF_P_", "u_front.u_restart_sync.stage1$_DFF_P_", "u_front.u_restart_sync.stage2$_DFF_P_", "u_front.restart_seen$_DFF_P_", "u_front.acknowledge_seen$_DFF_P_", "u_front.restart_armed$_DFFE_PP_", "eco1_armed_keep", "eco1_armed_next"]
reason = "the partition is at chip integration, so its pins, outline and clock tree stay and no cell of release 1.1 moves; the listed registers are the change's new, removed and renamed clock sinks, on leaf nets that already clock the lane's front, and the two gates are removed with the armed flag"

[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 30

[[mode]]
name = "func"
sdc = ["constraints/cap_lane_func.sdc", "constraints/cap_lane_eco2.sdc"]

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

[[fault]]
patch = "tests/faults/eco2_fix_out.patch"
build = "make eco2-rtl"
fails = "bench"
