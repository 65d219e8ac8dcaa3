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

for {set lane 0} {$lane < 8} {incr lane} {
    set lane_mux [get_pins u_lane$lane/u_front.u_capture.u_clock_mux.u_mux/Y]
    set core_root [get_pins -of_objects [get_nets u_lane$lane/core_clk] -filter "direction == input"]
    set lane_registers [clocked_registers [get_pins -of_objects [get_nets -of_objects $lane_mux] -filter "direction == input"]]
    set core_registers [clocked_registers $core_root]
    if {![llength $lane_registers] || ![llength $core_registers]} { error "u_lane$lane: no lane or core registers found" }
    set_false_path -from $lane_registers -to $core_registers
    # Same as above, the other way.
    set_false_path -from $core_registers -to $lane_registers
}
