set scan_period 10000

# clocks
# In shift mode the top's core mux delivers the scan clock on the core_clk pin, and the lane mux passes
# scan_clk to the lane-clock registers. The two groups reach it through different trees, about 90 ps
# apart at the typical corner, so each group's ports count from the mean arrival of its own tree.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
create_clock -name scan_clk_core -period $scan_period [get_ports core_clk]

set_clock_uncertainty -setup 30 [get_clocks {scan_clk scan_clk_core}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_clk_core}]

# shift mode: every flop on scan_clk, every flop shifting
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The lane mux passes scan_clk, so lane_fclk reaches no flop; hold it low to keep it out of the checks.
set_case_analysis 0 [get_ports lane_fclk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ports, by the group of registers that each reaches
# Functional ports are held by the tester during shift. A port that reaches both groups gets a delay
# against each clock.
set lane_outside [at_mean_arrival scan_clk]
set core_outside [at_mean_arrival scan_clk_core]
set lane_group [all_registers -clock scan_clk]
set core_group [all_registers -clock scan_clk_core]

proc group_names {cells} { lsort -unique [lmap cell $cells { get_full_name $cell }] }
set lane_names [group_names $lane_group]
set core_names [group_names $core_group]
proc reaches {names cells} {
    foreach cell $cells { if {[lsearch -exact -sorted $names [get_full_name $cell]] >= 0} { return 1 } }
    return 0
}

set input_ports [get_ports {scan_in[*] core_rst_n lane_rst_n lane_id[*] lane_data[*] lane_frame ring_phase flow_ready flow_rsp_* reg_req_*}]
foreach port $input_ports {
    set reached [get_fanout -from $port -endpoints_only -only_cells]
    set add {}
    foreach {names outside} [list $lane_names $lane_outside $core_names $core_outside] {
        if {![reaches $names $reached]} continue
        set_input_delay {*}$outside -max [expr {0.4 * $scan_period}] {*}$add $port
        set_input_delay {*}$outside -min 0 -add_delay $port
        set add -add_delay
    }
    # before the chains are stitched a scan input reaches nothing yet
    if {$add eq ""} {
        set_input_delay {*}$core_outside -max [expr {0.4 * $scan_period}] $port
        set_input_delay {*}$core_outside -min 0 -add_delay $port
    }
}

set output_ports [get_ports {scan_out[*] ring_wr_* ring_wptr[*] flow_req_* cfg_req_* reg_rsp_*}]
foreach port $output_ports {
    set sources [get_fanin -to $port -startpoints_only -only_cells]
    set add {}
    foreach {names outside} [list $lane_names $lane_outside $core_names $core_outside] {
        if {![reaches $names $sources]} continue
        set_output_delay {*}$outside -max [expr {0.4 * $scan_period}] {*}$add $port
        set_output_delay {*}$outside -min 0 -add_delay $port
        set add -add_delay
    }
    # before the chains are stitched a scan output is tied low
    if {$add eq ""} {
        set_output_delay {*}$core_outside -max [expr {0.4 * $scan_period}] $port
        set_output_delay {*}$core_outside -min 0 -add_delay $port
    }
}

# hold between the groups
# With scan_en high every flop loads its scan input and no chain crosses between the groups, so no
# functional path between them is captured, and the tester holds the functional ports. A port that
# reaches both groups keeps its hold check against its own group's clock.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_clk_core]
set_false_path -hold -from [get_clocks scan_clk_core] -to [get_clocks scan_clk]
