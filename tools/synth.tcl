set level $::env(LEVEL)
set rtl $::env(RTL_DIR)
set out $::env(BUILD_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# slow corner, lvt first for the units and the flops
foreach vt {LVT RVT} {
    foreach group {INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group].lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# the macros' views are in ns and pF, so they come last
if {$level eq "dojran_cap"} {
    read_liberty $lib_dir/fakeram7_256x256.lib
    read_liberty $lib_dir/fakeram7_256x32.lib
}

# every flop must have a scan twin for the swap after the floorplan
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
}

# trial values of the top's parameters, such as FIFO_DEPTH=6
set overrides {}
if {[info exists ::env(PARAMETERS)]} {
    foreach setting $::env(PARAMETERS) { lappend overrides -parameter $setting }
}

read_rtl -top $level {*}$overrides {*}[lsort [glob $rtl/common/*.v]] {*}[lsort [glob $rtl/lane/*.v]]
if {$level eq "dojran_cap"} {
    read_rtl -blackbox cap_lane {*}[lsort [glob $rtl/top/*.v]]
}

# The export queue of the top, 4,624 bits, is built of flops like every other store outside the banks.
set_memory_limit 8192

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -none

read_sdc -read_dir /opt/signoff $::env(SDC)

# inner stages, read by the equivalence check as hints
file delete -force $out/stages
synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
write_netlist $out/synth.v
