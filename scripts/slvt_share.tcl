set netlist_only 1
source [file join [file dirname [info script]] flat_design.tcl]

set limit 32.0

# cells by level and flavour
# Taps carry no logic and stay out of the count, as do the banks and the partitions themselves.
set counts {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set name [get_property $cell ref_name]
    if {[string match TAPCELL_* $name] || [string match fakeram7_* $name]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} { error "[get_full_name $cell] is a $name, of no known flavour" }
    set level [expr {[regexp {^(u_lane[0-9]+)/} [get_full_name $cell] -> copy] ? $copy : "top"}]
    dict incr counts $level,$flavour
    dict incr counts $level,all
}

set out [open $reports/slvt_share.txt w]
report_line $out "SLVT share of $top and its partitions"
report_line $out [format "%-8s %8s %8s %8s %8s %8s" level cells LVT RVT SLVT slvt_pct]
set levels [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]
if {"top" ni $levels || [llength $levels] < 2} { error "no cells found in the top or its partitions" }
foreach level $levels {
    set all [dict get $counts $level,all]
    set figures {}
    foreach flavour {L R SL} {
        lappend figures [expr {[dict exists $counts $level,$flavour] ? [dict get $counts $level,$flavour] : 0}]
    }
    set share [expr {100.0 * [lindex $figures 2] / $all}]
    report_line $out [format "%-8s %8d %8d %8d %8d %8.1f" $level $all {*}$figures $share]
    if {$share > $limit} { lappend misses [format "%s %.1f%%" $level $share] }
}
close $out
if {[llength $misses]} { error "SLVT over $limit%: [join $misses {, }]" }
