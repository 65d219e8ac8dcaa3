source [file join [file dirname [info script]] flat_design.tcl]

set cap 595.0
set skew_limit 100.0
set plan_low 470.0
set plan_high 540.0
set source [get_ports core_clk]

# latency of every core_clk flop, late
# Banks and clock gates are no flops; the banks' clock pins are listed apart.
set latencies {}
set banks {}
set inside {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    set bank [string match fakeram7_* [get_property $cell ref_name]]
    set edge [expr {$bank ? "rise" : [flop_edge $cell]}]
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival]} { error "no core_clk arrival at [get_full_name $pin]" }
    set latency [expr {$arrival - [get_property $source arrival_max_$edge]}]
    if {$bank} {
        lappend banks $latency
        continue
    }
    if {[regexp {^(u_lane[0-9]+)/} [get_full_name $cell] -> copy]} {
        dict lappend latencies partition $latency
        set entry [get_property [get_pins $copy/core_clk] arrival_max_$edge]
        lappend inside [expr {$arrival - $entry}]
    } else {
        dict lappend latencies top $latency
    }
}
foreach level {top partition} {
    if {![dict exists $latencies $level]} { error "no core_clk flop found in the $level" }
}

set out [open $reports/clock_insertion_${mode}_$corner.txt w]
report_line $out "core_clk insertion of $top, mode $mode, corner $corner, late arrivals from the core_clk pin"
report_line $out [format "%-10s %7s %9s %9s %9s %12s" level flops least_ps most_ps spread_ps outside_plan]
set everything {}
dict for {level values} $latencies {
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set outside [llength [lmap value $values { if {$value < $plan_low || $value > $plan_high} { set value } else continue }]]
    report_line $out [format "%-10s %7d %9.1f %9.1f %9.1f %12d" $level [llength $values] $least $most [expr {$most - $least}] $outside]
    lappend everything {*}$values
}
set least [tcl::mathfunc::min {*}$everything]
set most [tcl::mathfunc::max {*}$everything]
set skew [expr {$most - $least}]
report_line $out [format "%-10s %7d %9.1f %9.1f %9.1f" both [llength $everything] $least $most $skew]
report_line $out [format "%-10s %7d %9.1f %9.1f %9.1f   from each partition's core_clk pin" inside [llength $inside] [tcl::mathfunc::min {*}$inside] [tcl::mathfunc::max {*}$inside] [expr {[tcl::mathfunc::max {*}$inside] - [tcl::mathfunc::min {*}$inside]}]]
if {[llength $banks]} {
    report_line $out [format "%-10s %7d %9.1f %9.1f" banks [llength $banks] [tcl::mathfunc::min {*}$banks] [tcl::mathfunc::max {*}$banks]]
}
report_line $out [format "insertion %.1f ps against %.0f, skew %.1f ps against %.0f, plan %.0f to %.0f ps" $most $cap $skew $skew_limit $plan_low $plan_high]
close $out

if {$most > $cap} { lappend misses [format "insertion %.1f ps over %.0f" $most $cap] }
if {$skew > $skew_limit} { lappend misses [format "skew %.1f ps over %.0f" $skew $skew_limit] }
if {[llength $misses]} { error "core_clk: [join $misses {, }]" }
