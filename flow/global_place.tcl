source [file join [file dirname [info script]] libraries.tcl]

load_stage pdn

# port buffers
# The top's lane, trigger and reset ports run straight into partitions and registers, and repair
# leaves nets between ports and blocks alone, so each port that switches gets its own buffer here.
# Clock inputs and the scan ports, held by case analysis, are left out; stitching buffers the scan ports.
if {$level eq "dojran_cap"} {
    # Setup repair would otherwise take out or rebuild the buffers of inputs that lead straight into
    # late logic (83 trigger inputs lost theirs), so the port buffers are kept as placed.
    set_opt_config -keep_port_buffers 1
    buffer_ports
    set port_buffers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
        }
    }
    set_dont_touch [get_cells $port_buffers]
    puts "port buffers kept: [llength $port_buffers]"
}

# placement
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
global_placement -density 0.72 -timing_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement

# electrical repair
# scan_en reaches every flop, so it gets its buffer tree here.
repair_design

# timing repair
# Long wires across the top are judged here with their buffers in, so that the RTL is held to paths it can fix.
# The top may swap pins and rebuild logic, which gains several percent of the period on its long paths;
# the partition keeps its logic as synthesized, for the equivalence gate.
if {$level eq "dojran_cap"} {
    repair_timing -setup
} else {
    repair_timing -setup -skip_pin_swap
}
global_connect

# gates of the flow
source [file join [file dirname [info script]] checks.tcl]
check_constraints
check_crossings
check_macros
check_supplies global

write_db $build/global_place.odb
write_def $build/global_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/global_place.v
