source [file join [file dirname [info script]] flat_design.tcl]

set out [open $reports/flat_timing_${mode}_$corner.txt w]
report_line $out "flat timing of $top, mode $mode, corner $corner"
report_line $out [format "%-22s %-6s %12s" group check worst_ps]

# worst slack of each path group
foreach {check delay} {setup max hold min} {
    with_output_to_variable text { report_checks -path_delay $delay -group_path_count 1 -format end -digits 1 }
    set group ""
    set groups 0
    foreach line [split $text \n] {
        if {[regexp {^\S+ group (.+)$} $line -> group]} continue
        if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} continue
        if {$group eq ""} { error "a $check slack outside any group: $line" }
        report_line $out [format "%-22s %-6s %12.1f" $group $check $slack]
        if {$slack < 0} { lappend misses "$group $check $slack" }
        set group ""
        incr groups
    }
    if {!$groups} { error "no $check paths in mode $mode at $corner" }
}

close $out
if {[llength $misses]} { error "flat timing misses [llength $misses] groups: [join $misses {, }]" }
