# A gap in the constraints stops the flow: unconstrained endpoints, unclocked registers, ports without delays, loops.
# Scan inputs that are not stitched yet have no net and so no path, and a scan output fed by a partition's
# unstitched chain has no arc in its view; both are listed apart and not counted.
proc unstitched_output {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { return 0 }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} { return 1 }
        # through the repair's buffers back to their source
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1 || ![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

proc check_constraints {} {
    tee -variable report {check_setup -verbose}
    set out [open $::build/check_setup.txt w]
    puts $out $report
    set gaps {}
    set unstitched 0
    set heading ""
    foreach line [split $report \n] {
        if {[regexp {^Warning: (.*)} $line -> heading]} continue
        set name [string trim $line]
        if {$name eq "" || $heading eq ""} continue
        if {[string match "*unconstrained endpoint*" $heading] && [regexp {^(.*)/SI$} $name -> cell]} {
            set inst [[ord::get_db_block] findInst $cell]
            if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} { incr unstitched; continue }
        }
        if {[string match "*unconstrained endpoint*" $heading] && [string match scan_out* $name] && [unstitched_output $name]} {
            incr unstitched
            continue
        }
        lappend gaps "$heading: $name"
    }
    puts $out "unstitched scan pins: $unstitched"
    close $out
    if {[llength $gaps]} {
        error "[llength $gaps] gaps in the constraints, first: [lindex $gaps 0] (see $::build/check_setup.txt)"
    }
}

# Every path from one clock to another carries a bound of its own, and none keeps a hold check.
# Virtual clocks stand for a real clock's far end, not for a domain, so they are left out.
proc check_crossings {} {
    set out [open $::build/crossings.txt w]
    set faults {}
    set clocks [lmap clock [all_clocks] {expr {[llength [get_property $clock sources]] ? $clock : [continue]}}]
    foreach from $clocks {
        foreach to $clocks {
            if {[get_name $from] eq [get_name $to]} continue
            with_output_to_variable setup {report_checks -path_delay max -from $from -to $to -group_path_count 1000000 -endpoint_path_count 1 -format full -digits 1}
            with_output_to_variable hold {report_checks -path_delay min -from $from -to $to -group_path_count 1000000 -endpoint_path_count 1 -format full -digits 1}
            set paths [regexp -all {Path Group: } $setup]
            set bounded [regexp -all {Path Group: path delay\n} $setup]
            set held [regexp -all {Path Group: } $hold]
            puts $out [format "%-14s %-14s %8d paths %8d bounded %8d hold" [get_name $from] [get_name $to] $paths $bounded $held]
            if {$paths != $bounded || $held} {
                lappend faults "[get_name $from] to [get_name $to]: [expr {$paths - $bounded}] unbounded, $held with hold"
                puts $out $setup
                puts $out $hold
            }
        }
    }
    close $out
    if {[llength $faults]} {
        error "[llength $faults] clock crossings without their bound, first: [lindex $faults 0] (see $::build/crossings.txt)"
    }
}

# Every macro and partition is placed, fixed, inside the core, on the manufacturing grid and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {$grid > 0 && ($x0 % $grid || $y0 % $grid)} { error "macro $name is off the manufacturing grid" }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { error "macro $name overlaps $other" }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    puts "macros checked: [expr {[llength $boxes] / 5}]"
}

# Every supply pin is on its net, and each supply net is one connected grid. Before legalisation the
# cells' rail shapes lie off their rows, so only the grid itself is checked then.
proc check_supplies {{stage placed}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { error "$open supply pins are not on a supply net of their kind" }
    set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
    foreach net {VDD VSS} { check_power_grid -net $net -error_file $::build/grid_$net.rpt {*}$options }
}

# Worst and total negative setup slack of the endpoints that each clock captures.
proc report_slack_by_clock {file} {
    set out [open $file w]
    puts $out [format "%-14s %10s %12s %10s" clock wns_ps tns_ps endpoints]
    foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
        with_output_to_variable text [list report_checks -path_delay max -to [get_clocks $clock] -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2]
        set worst ""
        set total 0.0
        set count 0
        foreach {line slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} { set total [expr {$total + $slack}] }
            incr count
        }
        puts $out [format "%-14s %10s %12.1f %10d" $clock $worst $total $count]
    }
    close $out
    puts [exec cat $file]
}
