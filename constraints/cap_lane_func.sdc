set core_period 941
set lane_period 2000

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane_fclk -period $lane_period [get_ports lane_fclk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks lane_fclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk lane_fclk}]

# functional mode: the mux passes lane_fclk, and no flop shifts
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low outside shift, so it reaches no flop.
set_case_analysis 0 [get_ports scan_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# lane: ddr inputs, centre-aligned against the pin on both edges
set ddr_inputs [get_ports {lane_data[*] lane_frame}]
set_input_delay -clock lane_fclk -max 680 $ddr_inputs
set_input_delay -clock lane_fclk -min 320 $ddr_inputs
set_input_delay -clock lane_fclk -clock_fall -max 680 -add_delay $ddr_inputs
set_input_delay -clock lane_fclk -clock_fall -min 320 -add_delay $ddr_inputs

# A half-word launched on one edge is captured by the flop of the opposite edge, one bit time later.
# The check against the same edge a whole period later is no path of the interface, so cut its setup.
set_false_path -setup -rise_from [get_clocks lane_fclk] -through $ddr_inputs -rise_to [get_clocks lane_fclk]
# Same as above, for the falling edge.
set_false_path -setup -fall_from [get_clocks lane_fclk] -through $ddr_inputs -fall_to [get_clocks lane_fclk]

# The lane reset is the raw pin of the top and asynchronous; it enters through one reset synchronizer of each clock.
# Bound it to one lane period and leave out hold, which has no meaning for an asynchronous edge.
set_input_delay -clock lane_fclk 0 [get_ports lane_rst_n]
set_max_delay $lane_period -ignore_clock_latency -from [get_ports lane_rst_n]
# Same as above.
set_false_path -hold -from [get_ports lane_rst_n]

# core ports
# Every core port meets a flop just inside the pin. The partition keeps 38% of the period for that flop
# and its buffers, and leaves 62% to the top, whose wires run up to several hundred microns to the centre.
set budget [expr {0.62 * $core_period}]
set core_inputs [get_ports {core_rst_n lane_id[*] ring_phase flow_ready flow_rsp_* reg_req_*}]
set core_outputs [get_ports {ring_wr_* ring_wptr[*] flow_req_* cfg_req_* reg_rsp_*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# crossings between lane_fclk and core_clk
# Each crossing lands on a synchronizer's first stage, or leaves a fifo word that a synchronized pointer qualifies.
# Bound each to one core period, which keeps the skew between pointer bits and words under a cycle; hold has no meaning across the two clocks.
proc crossing {from to} {
    set_max_delay $::core_period -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to
}

# lane to core
# A word is written two core cycles or more before the write pointer that announces it leaves the synchronizer.
crossing [get_cells {u_front.u_fifo.entry*word*}] [get_clocks core_clk]
# write pointer, gray coded
crossing [get_clocks lane_fclk] [get_cells {u_front.u_fifo.u_write_sync.stage1*}]
# acknowledge of the reset handshake
crossing [get_clocks lane_fclk] [get_cells {u_front.u_acknowledge_sync.stage1*}]
# discard, drop and packet-start counts, gray coded
crossing [get_clocks lane_fclk] [get_cells {u_front.u_discard_sync.stage1*}]
crossing [get_clocks lane_fclk] [get_cells {u_front.u_drop_sync.stage1*}]
crossing [get_clocks lane_fclk] [get_cells {u_front.u_start_sync.stage1*}]
# restart flag of the counts
crossing [get_clocks lane_fclk] [get_cells {u_front.u_restart_sync.stage1*}]

# core to lane
# read pointer, gray coded
crossing [get_clocks core_clk] [get_cells {u_front.u_fifo.u_read_sync.stage1*}]
# request of the reset handshake
crossing [get_clocks core_clk] [get_cells {u_front.u_request_sync.stage1*}]
# run flag of the read side
crossing [get_clocks core_clk] [get_cells {u_front.u_core_run_sync.stage1*}]
# flow_ready from the port
crossing [get_clocks core_clk] [get_cells {u_front.u_flow_ready_sync.stage1*}]

# scan ports
# Chains 0 and 1 run on the lane clock's rising and falling edges and chains 2 and 3 on the core clock;
# in functional mode their ports are timed against those edges, at 40% of the period like any registered port.
set lane_outside [at_mean_arrival lane_fclk]
set_input_delay {*}$lane_outside -max [expr {0.4 * $lane_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$lane_outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$lane_outside -clock_fall -max [expr {0.4 * $lane_period}] [get_ports {scan_in[1]}]
set_input_delay {*}$lane_outside -clock_fall -min 0 [get_ports {scan_in[1]}]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$lane_outside -max [expr {0.4 * $lane_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$lane_outside -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$lane_outside -clock_fall -max [expr {0.4 * $lane_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$lane_outside -clock_fall -min 0 [get_ports {scan_out[1]}]
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[2] scan_out[3]}]
