set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
set_thread_count $::env(THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Setup is repaired at the slow corner and hold at both, so the back end loads both corners
# in one session; a view of the partition is written with one corner alone.
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT} {
        foreach group [list INVBUF_${vt}_${corner}_nldm_220122 SIMPLE_${vt}_${corner}_nldm_211120 AO_${vt}_${corner}_nldm_211120 OA_${vt}_${corner}_nldm_211120] {
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_$group.lib.gz
        }
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# A constraint that matches nothing is only a warning to the timer; stop the flow on it.
proc read_constraints {} {
    tee -variable messages [list read_sdc $::env(SDC)]
    set misses [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $messages]
    if {$misses} { error "$misses constraints in $::env(SDC) match nothing" }
}

proc load_stage {stage} {
    read_db $::build/$stage.odb
    read_constraints
    source $::platform/setRC.tcl
    # with the extraction rules, estimates on placed and globally routed wires foretell extraction
    set_extraction_rules_file $::platform/rcx_patterns.rules
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}

# Worst and total slack of the endpoints that each clock captures, by corner and check.
proc report_corners {file} {
    set out [open $file w]
    puts $out [format "%-10s %-6s %-6s %10s %12s %10s" clock corner check wns_ps tns_ps endpoints]
    foreach corner $::corners {
        set scene [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
            foreach {check delay} {setup max hold min} {
                with_output_to_variable text [list report_checks -path_delay $delay {*}$scene -to [get_clocks $clock] -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2]
                set worst ""
                set total 0.0
                set count 0
                foreach {line slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                    if {$slack < 0} { set total [expr {$total + $slack}] }
                    incr count
                }
                puts $out [format "%-10s %-6s %-6s %10s %12.1f %10d" $clock $corner $check $worst $total $count]
            }
        }
    }
    close $out
    puts [exec cat $file]
}
