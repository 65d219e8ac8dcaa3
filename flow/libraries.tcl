set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

foreach vt {LVT RVT} {
    foreach group [list INVBUF_${vt}_${corner}_nldm_220122 SIMPLE_${vt}_${corner}_nldm_211120 AO_${vt}_${corner}_nldm_211120 OA_${vt}_${corner}_nldm_211120] {
        read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# macros and the hardened partition
if {$level eq "dojran_cap"} {
    foreach ram {fakeram7_256x256 fakeram7_256x32} {
        read_lef $platform/lef/$ram.lef
        read_liberty $lib_dir/$ram.lib
    }
    read_lef $::env(PARTITION_DIR)/cap_lane.lef
    read_liberty $::env(PARTITION_DIR)/cap_lane_$corner.lib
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
