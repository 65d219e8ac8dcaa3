source [file join [file dirname [info script]] corners.tcl]

# banks and partitions
# The banks have a typical view alone, which serves every corner; the partitions take the view of each.
foreach ram {fakeram7_256x256 fakeram7_256x32} {
    read_lef $platform/lef/$ram.lef
}
read_lef $::env(PARTITION_DIR)/cap_lane.lef
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach ram {fakeram7_256x256 fakeram7_256x32} {
        read_liberty {*}$scene $lib_dir/$ram.lib
    }
    read_liberty {*}$scene $::env(PARTITION_DIR)/cap_lane_$corner.lib
}

# constraints in a session of several corners
# The constraints take the neighbours' arrival from this block's mean clock arrival, which names no
# corner and so stops a session with several. The flow reads a copy in which it names the slow corner;
# sign-off reads the constraints themselves, one corner a session.
proc read_constraints {} {
    set sdc $::env(SDC)
    if {[llength $::corners] > 1} {
        set in [open $sdc]
        set text [read $in]
        close $in
        set count [regsub -all {\[mean_clock_arrival (\S+)\]} $text "\[mean_clock_arrival \\1 [lindex $::corners 0]\]" text]
        set sdc $::build/[file rootname [file tail $sdc]]_[join $::corners _].sdc
        set out [open $sdc w]
        puts -nonewline $out $text
        close $out
        puts "constraints: $count mean arrivals taken at [lindex $::corners 0] in $sdc"
    }
    tee -variable messages [list read_sdc $sdc]
    set misses [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $messages]
    if {$misses} { error "$misses constraints in $sdc match nothing" }
}
