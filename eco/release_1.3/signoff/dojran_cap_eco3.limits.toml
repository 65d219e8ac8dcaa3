kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# on top of the 3.0 mW that the liberty view gives with the clock running, 8 mW per bank
macro_mw.fakeram7_256x256 = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "lane_fclk*"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [0.32, 0.68]
both_edges = true
against = "pin"

[[timing.port]]
name = "lane_frame*"
modes = ["func"]
input_ns = [0.32, 0.68]
both_edges = true
against = "pin"

[[timing.port]]
name = "exp_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "trig_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_export_rate_pct"
min = 97

# outline at the 52% starting utilization (194,944 um2 at RTL freeze), with 1% for late fixes
[[goal]]
figure = "die_area_um2"
max = 197000
