source [file join [file dirname [info script]] flat_design.tcl]

set window 60.0
if {[info exists ::env(FLAT_WINDOW)]} { set window $::env(FLAT_WINDOW) }

# capture flops of one partition pin
# The pin's net runs through delay buffers to the D pins of one rising-edge and one falling-edge flop.
proc capture_flops {net} {
    set found {}
    set pins [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
    while {[llength $pins]} {
        set next {}
        foreach pin $pins {
            set cell [get_cells -of_objects $pin]
            if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
                if {[get_name $pin] ne "D"} { error "$net reaches [get_full_name $pin], which is no data pin" }
                dict set found [flop_edge $cell] $cell
                continue
            }
            foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                lappend next {*}[get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"]
            }
        }
        set pins $next
    }
    if {[lsort [dict keys $found]] ne {fall rise}} { error "$net reaches no pair of rising and falling capture flops" }
    return $found
}

set out [open $reports/lane_windows_${mode}_$corner.txt w]
report_line $out "lane windows of $top, mode $mode, corner $corner"
report_line $out "spread is the pin-to-D delay less the clock's pin-to-CK delay, early and late, over 17 bits; window +-$window ps"
report_line $out [format "%-5s %-5s %5s %10s %10s %10s %10s" lane edge bits setup_ps hold_ps spread_min spread_max]

for {set lane 0} {$lane < 8} {incr lane} {
    set clock_port [get_ports [expr {$mode eq "func" ? "lane_fclk\[$lane\]" : "scan_clk"}]]
    set bits {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend bits "lane_data\[[expr {16 * $lane + $bit}]\]" "u_lane$lane/lane_data\[$bit\]"
    }
    lappend bits "lane_frame\[$lane\]" u_lane$lane/lane_frame

    set rows {}
    foreach {port net} $bits {
        set port [get_ports $port]
        dict for {edge flop} [capture_flops $net] {
            set d [get_pins -of_objects $flop -filter "name == D"]
            set ck [get_pins -of_objects $flop -filter "is_register_clock == 1"]
            foreach side {min max} {
                set clock_delay [expr {[get_property $ck arrival_${side}_$edge] - [get_property $clock_port arrival_${side}_$edge]}]
                foreach transition {rise fall} {
                    set data_delay [expr {[get_property $d arrival_${side}_$transition] - [get_property $port arrival_${side}_$transition]}]
                    dict lappend rows $edge.spread [expr {$data_delay - $clock_delay}]
                }
            }
            dict lappend rows $edge.setup [get_property $d slack_max]
            dict lappend rows $edge.hold [get_property $d slack_min]
            dict lappend rows $edge.bits [get_full_name $port]
        }
    }

    foreach edge {rise fall} {
        foreach key {spread setup hold} {
            foreach value [dict get $rows $edge.$key] {
                if {![string is double -strict $value]} { error "lane $lane $edge: $key is not a number ($value)" }
            }
        }
        set setup [tcl::mathfunc::min {*}[dict get $rows $edge.setup]]
        set hold [tcl::mathfunc::min {*}[dict get $rows $edge.hold]]
        set low [tcl::mathfunc::min {*}[dict get $rows $edge.spread]]
        set high [tcl::mathfunc::max {*}[dict get $rows $edge.spread]]
        report_line $out [format "%-5d %-5s %5d %10.1f %10.1f %10.1f %10.1f" $lane $edge [llength [dict get $rows $edge.bits]] $setup $hold $low $high]
        if {[llength [dict get $rows $edge.bits]] != 17} { lappend misses "lane $lane $edge has [llength [dict get $rows $edge.bits]] bits" }
        if {$setup < 0 || $hold < 0} { lappend misses "lane $lane $edge slack" }
        # The window is a property of the lane clock; in shift mode the spread is shown for scan_clk only.
        if {$mode eq "func" && ($low < -$window || $high > $window)} { lappend misses "lane $lane $edge spread" }
    }
}

close $out
if {[llength $misses]} { error "lane windows miss: [join $misses {, }]" }
