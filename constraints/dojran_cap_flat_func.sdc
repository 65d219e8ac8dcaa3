# clocks, derates, drivers and the top's ports
# The top's own constraints hold unchanged when the partitions are read as netlists, because
# every clock and port delay is defined at the top's pins.
source [file join [file dirname [info script]] dojran_cap_func.sdc]

# crossings inside each partition
# These are the partition's own bounds, each lane's clock in place of the partition's lane_fclk.
# Each crossing lands on a synchronizer's first stage, or leaves a fifo word that a synchronized
# pointer qualifies, so it is bounded to one core period and hold has no meaning across the two clocks.
proc lane_crossing {from to} {
    set_max_delay $::core_period -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to
}

for {set lane 0} {$lane < 8} {incr lane} {
    set lane_clock [get_clocks lane_fclk_$lane]
    set front u_lane$lane/u_front

    # lane to core
    # A word is written two core cycles or more before the write pointer that announces it leaves the synchronizer.
    lane_crossing [get_cells $front.u_fifo.entry*word*] [get_clocks core_clk]
    # write pointer, gray coded
    lane_crossing $lane_clock [get_cells $front.u_fifo.u_write_sync.stage1*]
    # acknowledge of the reset handshake
    lane_crossing $lane_clock [get_cells $front.u_acknowledge_sync.stage1*]
    # discard, drop and packet-start counts, gray coded
    lane_crossing $lane_clock [get_cells $front.u_discard_sync.stage1*]
    lane_crossing $lane_clock [get_cells $front.u_drop_sync.stage1*]
    lane_crossing $lane_clock [get_cells $front.u_start_sync.stage1*]
    # restart flag of the counts
    lane_crossing $lane_clock [get_cells $front.u_restart_sync.stage1*]

    # core to lane
    # read pointer, gray coded
    lane_crossing [get_clocks core_clk] [get_cells $front.u_fifo.u_read_sync.stage1*]
    # request of the reset handshake
    lane_crossing [get_clocks core_clk] [get_cells $front.u_request_sync.stage1*]
    # run flag of the read side
    lane_crossing [get_clocks core_clk] [get_cells $front.u_core_run_sync.stage1*]
    # flow_ready from the top
    lane_crossing [get_clocks core_clk] [get_cells $front.u_flow_ready_sync.stage1*]
}
