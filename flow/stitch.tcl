source [file join [file dirname [info script]] corners.tcl]

load_stage place

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_buffer {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# clock domain and edge of every register
# Each clock port is followed through buffers, inverters, the lane clock mux and the clock gates;
# an inverter on the way flips the edge at which a register takes its data.
proc clock_sinks {port} {
    set found {}
    set front [list [list [port_net $port] 0]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net inverted
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^SDF([HL])x} $master -> edge]} {
                    if {[[$iterm getMTerm] getName] ne "CLK"} continue
                    set rising [expr {($edge eq "H") != $inverted}]
                    lappend found $inst [expr {$rising ? "rise" : "fall"}]
                } elseif {[string match ICGx* $master]} {
                    if {[[$iterm getMTerm] getName] ne "CLK"} continue
                    lappend next [list [[$inst findITerm GCLK] getNet] $inverted]
                } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
                    error "[$inst getName] ($master) is a register without scan"
                } else {
                    set flip [expr {[string match INVx* $master] ? !$inverted : $inverted}]
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [list [$out getNet] $flip] }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

set groups [dict create]
foreach {port domain} {lane_fclk lane core_clk core} {
    foreach {inst edge} [clock_sinks $port] { dict lappend groups $domain.$edge $inst }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set reached [tcl::mathop::+ {*}[lmap {key insts} $groups { llength $insts }]]
if {$reached != $scan_flops} { error "$scan_flops scan flops, but only $reached reached from the clock ports" }
if {[dict exists $groups core.fall]} { error "[llength [dict get $groups core.fall]] core clock registers on the falling edge" }
dict for {key insts} $groups { puts "registers $key: [llength $insts]" }

# synchroniser pairs
# A first stage is always followed by its own second stage, so that its output feeds that
# stage alone and no chain can end on it.
proc units_of {insts} {
    set block [ord::get_db_block]
    set taken {}
    foreach inst $insts { dict set taken [$inst getName] 1 }
    set units {}
    foreach inst $insts {
        set name [$inst getName]
        if {[regexp {\.stage2} $name]} {
            set first [$block findInst [regsub {\.stage2} $name .stage1]]
            if {$first ne "NULL" && [dict exists $taken [$first getName]]} continue
        }
        set members [list $inst]
        if {[regexp {\.stage1} $name]} {
            set second [$block findInst [regsub {\.stage1} $name .stage2]]
            if {$second eq "NULL" || ![dict exists $taken [$second getName]]} {
                error "synchroniser stage $name has no second stage in its domain"
            }
            lappend members $second
        }
        lappend units [list {*}[centre $inst] $members]
    }
    return $units
}

# order by location
# Bands of equal count from south to north, run alternately west to east and back; an odd
# number of bands starts a chain at the west edge, by its scan input, and ends it at the east.
proc serpentine {units} {
    set bands [expr {max(1, int(sqrt([llength $units] / 12.0)))}]
    if {$bands % 2 == 0} { incr bands }
    set units [lsort -integer -index 1 $units]
    set size [expr {int(ceil([llength $units] / double($bands)))}]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set row [lrange $units [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
        foreach unit [lsort -integer -index 0 $direction $row] { lappend order {*}[lindex $unit 2] }
    }
    return $order
}

set chains [dict create]
dict set chains 0 [serpentine [units_of [dict get $groups lane.rise]]]
dict set chains 1 [serpentine [units_of [dict get $groups lane.fall]]]

# The core clock's registers are split into a south and a north half of equal count.
set core_units [lsort -integer -index 1 [units_of [dict get $groups core.rise]]]
set half [expr {[llength $core_units] / 2}]
dict set chains 2 [serpentine [lrange $core_units 0 [expr {$half - 1}]]]
dict set chains 3 [serpentine [lrange $core_units $half end]]

# stitching
# The kit's scan flops have only QN, so every stage inverts the shifted bit.
dict for {chain flops} $chains {
    set scan_in [port_net "scan_in\[$chain\]"]
    set buffer [add_buffer BUFx2_ASAP7_75t_R scan_in_buffer_$chain [port_location "scan_in\[$chain\]"]]
    [$buffer findITerm A] connect $scan_in
    set previous [odb::dbNet_create $block scan_in_$chain]
    [$buffer findITerm Y] connect $previous
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { error "[$inst getName]/SI is already connected" }
        $si connect $previous
        set previous [output_net $inst QN]
    }
    set scan_out [port_net "scan_out\[$chain\]"]
    set drivers {}
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1} { error "scan_out\[$chain\] has [llength $drivers] drivers" }
    set driver [[lindex $drivers 0] getInst]
    set tie [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
    }
}

# chain rules
dict for {chain flops} $chains {
    set last [lindex $flops end]
    if {[regexp {\.stage1} [$last getName]]} { error "chain $chain ends on the synchroniser stage [$last getName]" }
    for {set i 0} {$i < [llength $flops]} {incr i} {
        set name [[lindex $flops $i] getName]
        if {[regexp {\.stage1} $name] && [[lindex $flops $i+1] getName] ne [regsub {\.stage1} $name .stage2]} {
            error "chain $chain: $name is not followed by its second stage"
        }
    }
}

# scan enable tree
# Repair leaves a net under case analysis alone, so scan_en gets its tree here: leaves of at most
# 32 enable pins in eight columns, a buffer for each column and one at the port.
set scan_enable [port_net scan_en]
set loads {}
set stale {}
# Placement repair may have put buffers or inverter pairs on it; both are taken out.
set front [list [list $scan_enable 0]]
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend stale $inst
                lappend next [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
            } elseif {[[$iterm getMTerm] getName] eq "SE"} {
                if {$inverted} { error "scan_en reaches [$inst getName]/SE inverted" }
                lappend loads $iterm
            } else {
                error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], which is no enable pin"
            }
        }
    }
    set front $next
}

# clock gates on scan_en
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    if {$se ni $loads} {
        puts "clock gate [$inst getName]: SE moved onto scan_en"
        lappend loads $se
    }
}

foreach inst $stale {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne $scan_enable && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
}

set die [$block getDieArea]
set columns 8
set column_width [expr {double([$die dx]) / $columns}]
set leaf_size 32
set column_buffers {}
for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        if {min(int($x / $column_width), $columns - 1) == $column} { lappend members [list $x $y $iterm] }
    }
    if {![llength $members]} continue
    set members [lsort -integer -index 1 $members]
    set leaves {}
    for {set first 0} {$first < [llength $members]} {incr first $leaf_size} {
        set group [lrange $members $first [expr {$first + $leaf_size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap m $group { lindex $m 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap m $group { lindex $m 1 }]] / [llength $group]}]
        set name scan_enable_leaf_${column}_[llength $leaves]
        set leaf [add_buffer BUFx4_ASAP7_75t_R ${name}_buffer [list $x $y]]
        set net [odb::dbNet_create $block $name]
        [$leaf findITerm Y] connect $net
        foreach member $group { [lindex $member 2] connect $net }
        lappend leaves $leaf
    }
    set x [expr {[tcl::mathop::+ {*}[lmap leaf $leaves { lindex [centre $leaf] 0 }]] / [llength $leaves]}]
    set y [expr {[tcl::mathop::+ {*}[lmap leaf $leaves { lindex [centre $leaf] 1 }]] / [llength $leaves]}]
    set name scan_enable_column_$column
    set buffer [add_buffer BUFx6f_ASAP7_75t_R ${name}_buffer [list $x $y]]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach leaf $leaves { [$leaf findITerm A] connect $net }
    lappend column_buffers $buffer
}
set root [add_buffer BUFx8_ASAP7_75t_R scan_enable_root_buffer [port_location scan_en]]
set net [odb::dbNet_create $block scan_enable_root]
[$root findITerm A] connect $scan_enable
[$root findITerm Y] connect $net
foreach buffer $column_buffers { [$buffer findITerm A] connect $net }
puts "scan enable: [llength $loads] pins, [llength $column_buffers] columns"

# port buffers
# An input that meets logic or more than one register gets a buffer at its pin, so that the top
# drives a known load; clock ports are left to the tree. Repair removes buffers that time no better
# without them, so these are kept from it.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set logic [expr {[llength [$net getITerms]] > 1}]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(SDF|BUF)} [$master getName]]} { set logic 1 }
    }
    if {!$logic} continue
    set base [string trimright [regsub -all {[^a-z0-9]+} $name _] _]
    set buffer [add_buffer BUFx2_ASAP7_75t_R ${base}_buffer [port_location $name]]
    set buffered [odb::dbNet_create $block ${base}_buffered]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setDoNotTouch 1
    puts "port buffer on $name"
}

# legalisation
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
detailed_placement
global_connect
check_placement -verbose

# chain list
set out [open $build/scan_chains.txt w]
dict for {chain flops} $chains {
    set edge [expr {$chain == 1 ? "fall" : "rise"}]
    set clock [expr {$chain < 2 ? "lane_fclk" : "core_clk"}]
    puts $out "chain $chain clock $clock edge $edge length [llength $flops] in scan_in\[$chain\] out scan_out\[$chain\]"
}
dict for {chain flops} $chains {
    foreach inst $flops { puts $out "$chain [$inst getName]" }
}
close $out
puts [exec grep ^chain $build/scan_chains.txt]

save_stage stitch
write_verilog $build/stitch.v
