# clocks, derates, drivers and the top's ports
# In shift mode scan_clk reaches every flop of both levels, the partitions' core registers through the
# top's core mux and their lane registers through each partition's own lane mux.
source [file join [file dirname [info script]] dojran_cap_shift.sdc]

# lane-clock and core-clock registers of each partition
# These are the partition's own cuts. The two groups reach scan_clk through different trees, hundreds of
# picoseconds apart; with scan_en high no flop captures its functional input, and no chain crosses between
# the groups, so the functional paths between them are cut both ways.
proc clocked_registers {pins} {
    set found {}
    while {[llength $pins]} {
        set next {}
        foreach pin $pins {
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin is_register_clock]} {
                lappend found $cell
                continue
            }
            foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                set net [get_nets -quiet -of_objects $out]
                if {[llength $net]} {
                    lappend next {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
                }
            }
        }
        set pins $next
    }
    return [lsort -unique $found]
}

# The lane group is found from the partition's scan_clk pin, since repair may have copied its lane mux.
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_root [get_pins -of_objects [get_nets u_lane$lane/scan_clk] -filter "direction == input"]
    set core_root [get_pins -of_objects [get_nets u_lane$lane/core_clk] -filter "direction == input"]
    set lane_registers [clocked_registers $lane_root]
    set core_registers [clocked_registers $core_root]
    if {![llength $lane_registers] || ![llength $core_registers]} { error "u_lane$lane: no lane or core registers found" }
    set_false_path -from $lane_registers -to $core_registers
    # Same as above, the other way.
    set_false_path -from $core_registers -to $lane_registers
}

# lane inputs
# lane_rst_n is asynchronous to every clock, and the partition's functional constraints leave out its
# hold for that reason. lane_data and lane_frame meet the capture flops on the lane clock's own branch,
# which stands 40 to 50 ps after the top's mean scan_clk arrival at FF. With scan_en high no flop
# captures any of them, which the scan shift simulation shows on both levels, and each partition's own
# shift constraints time them against its own arrival.
set_false_path -hold -from [get_ports {lane_rst_n[*] lane_data[*] lane_frame[*]}]
