set scan_period 10000

# clocks
# In shift mode the top's core mux delivers scan_clk on the core_clk pin, so scan_clk has both ports as sources.
create_clock -name scan_clk -period $scan_period [get_ports {scan_clk core_clk}]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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

# scan chains
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max [expr {0.4 * $scan_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.4 * $scan_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, held by the tester
set functional_inputs [get_ports {core_rst_n lane_rst_n lane_id[*] lane_data[*] lane_frame ring_phase flow_ready flow_rsp_* reg_req_*}]
set functional_outputs [get_ports {ring_wr_* ring_wptr[*] flow_req_* cfg_req_* reg_rsp_*}]
set_input_delay {*}$outside -max [expr {0.4 * $scan_period}] $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max [expr {0.4 * $scan_period}] $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# lane-clock and core-clock registers
# In shift mode the two groups reach scan_clk through different trees, hundreds of picoseconds apart.
# With scan_en high no flop captures its functional input, and no chain crosses between the groups,
# so the functional paths between them are cut both ways.
proc clock_sinks {port} {
    set found {}
    set pins [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"]
    while {[llength $pins]} {
        set next {}
        foreach pin $pins {
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin is_register_clock]} {
                lappend found $cell
            } else {
                foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    lappend next {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction == input"]
                }
            }
        }
        set pins $next
    }
    return [lsort -unique $found]
}
set lane_registers [clock_sinks scan_clk]
set core_registers [clock_sinks core_clk]
set_false_path -from $lane_registers -to $core_registers
# Same as above, the other way.
set_false_path -from $core_registers -to $lane_registers
