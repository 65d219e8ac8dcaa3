source [file join [file dirname [info script]] libraries.tcl]

# The placement is read from its DEF, so that the partitions take the final abstract, whose north
# pins moved off the power straps during the partition's routing.
read_def $build/place.def
read_constraints
set block [ord::get_db_block]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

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

# registers of core_clk
# The top has no lane-clock registers: every scan flop hangs on the core clock mux, directly or
# through buffers. Partitions and banks on the way are sinks of their own and are not followed.
set found {}
set front [list [port_net core_clk]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^SDF([HL])x} [$master getName] -> edge]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                if {$edge ne "H"} { error "[$inst getName] takes core_clk on the falling edge" }
                lappend found $inst
            } elseif {[regexp {^(DFF|DHL|DLL|ICG)} [$master getName]]} {
                error "[$inst getName] ([$master getName]) is a clock sink without scan"
            } else {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
    }
    set front $next
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {[llength $found] != $scan_flops} { error "$scan_flops scan flops, but [llength $found] reached from core_clk" }
puts "core_clk registers: [llength $found]"

# synchroniser pairs
# A first stage travels with its second stage, so that no chain can end on it.
set taken {}
foreach inst $found { dict set taken [$inst getName] 1 }
set units {}
foreach inst $found {
    set name [$inst getName]
    if {[regexp {\.stage2} $name] && [dict exists $taken [regsub {\.stage2} $name .stage1]]} continue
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

# order by location
# Four chains of equal count in bands from south to north. Each runs in an even number of strips,
# alternately west to east and back, so that it starts and ends on the west side of its band.
proc serpentine {units} {
    set strips [expr {max(2, int(sqrt([llength $units] / 48.0)))}]
    if {$strips % 2} { incr strips }
    set units [lsort -integer -index 1 $units]
    set size [expr {int(ceil([llength $units] / double($strips)))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set row [lrange $units [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        foreach unit [lsort -integer -index 0 $direction $row] { lappend order {*}[lindex $unit 2] }
    }
    return $order
}

set first_chain 32
set chain_count 4
set units [lsort -integer -index 1 $units]
set size [expr {int(ceil([llength $units] / double($chain_count)))}]
set chains [dict create]
for {set i 0} {$i < $chain_count} {incr i} {
    set band [lrange $units [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    dict set chains [expr {$first_chain + $i}] [serpentine $band]
}

# scan ports
# Each of the top's chain ports moves to the die edge nearest its first or last flop, on M4 at the
# west and east edges and on M3 at the north and south, which carry no straps at the top. A partition's
# chain ports move to the south edge in the channel west of it, beside its own scan pins.
set die [$block getDieArea]
proc nearest_edge {port inst} {
    global die
    lassign [centre $inst] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set edges [list [list $x west M4 0 $y] [list [expr {$width - $x}] east M4 $width $y] \
        [list [expr {$height - $y}] north M3 $x $height] [list $y south M3 $x 0]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance side layer px py
    place_pin -pin_name $port -layer $layer -location [list $px $py] -force_to_die_boundary
}
dict for {chain flops} $chains {
    nearest_edge scan_in\[$chain\] [lindex $flops 0]
    nearest_edge scan_out\[$chain\] [lindex $flops end]
}

# The placement's repair buffered the long wires to the west edge; those buffers go, an even
# number of inverters being the same as none.
proc port_of {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        if {[$iterm isInputSignal]} {
            set next [$net getFirstOutput]
            if {$next eq "NULL"} { return "" }
            set inst [$next getInst]
            set next [$inst findITerm A]
        } else {
            set loads [lmap i [$net getITerms] { expr {[$i isInputSignal] ? $i : [continue]} }]
            if {[llength $loads] != 1} { return "" }
            set inst [[lindex $loads 0] getInst]
            set next [$inst findITerm Y]
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || $next eq "NULL"} { return "" }
        lappend chain $inst
        set net [$next getNet]
    }
    set inverters [llength [lmap inst $chain { expr {[string match INV* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
    if {$inverters % 2} { error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches its port inverted" }
    foreach inst $chain {
        foreach pin [$inst getITerms] {
            set wire [$pin getNet]
            if {$wire eq "NULL" || [$pin getSigType] in {POWER GROUND}} continue
            $pin disconnect
            if {[llength [$wire getITerms]] == 0 && [llength [$wire getBTerms]] == 0} { odb::dbNet_destroy $wire }
        }
        odb::dbInst_destroy $inst
    }
    $iterm disconnect
    $iterm connect $net
    return [lindex [$net getBTerms] 0]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^u_lane(\d+)$} [$inst getName] -> lane]} continue
    set west [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set slot 0
    foreach iterm [$inst getITerms] {
        if {![string match scan_in* [[$iterm getMTerm] getName]] && ![string match scan_out* [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        set bterm [port_of $iterm]
        if {$bterm eq ""} { error "[$inst getName]/[[$iterm getMTerm] getName] reaches no port through buffers alone" }
        place_pin -pin_name [$bterm getName] -layer M3 -location [list [expr {$west - 0.72 - 0.576 * $slot}] 0] -force_to_die_boundary
        incr slot
    }
}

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
    $driver setLocation {*}[port_location "scan_out\[$chain\]"]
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
foreach inst $found {
    if {[[$inst findITerm SI] getNet] eq "NULL"} { error "[$inst getName] is in no chain" }
}

# scan enable tree
# The placement's repair buffered scan_en as a plain net, with buffers and inverter pairs; they go and
# the tree is built here: leaves of at most 32 enable pins in eight columns, a buffer for each column
# and one at the port. A partition's scan_en pin joins its column's buffer directly.
set scan_enable [port_net scan_en]
set loads {}
set partition_pins {}
set stale {}
set front [list [list $scan_enable 0]]
while {[llength $front]} {
    set next {}
    foreach item $front {
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master -> kind]} {
                lappend stale $inst
                lappend next [list [[$inst findITerm Y] getNet] [expr {$kind ne "BUF" ? !$inverted : $inverted}]]
                continue
            }
            if {$inverted} { error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] inverted" }
            if {[[$inst getMaster] isBlock]} {
                lappend partition_pins $iterm
            } elseif {[[$iterm getMTerm] getName] eq "SE"} {
                lappend loads $iterm
            } else {
                error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], which is no enable pin"
            }
        }
    }
    set front $next
}
if {[llength $partition_pins] != 8} { error "scan_en reaches [llength $partition_pins] partition pins, not 8" }
foreach inst $stale {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne $scan_enable && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
foreach iterm [concat $loads $partition_pins] {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
}

set die [$block getDieArea]
set columns 8
set column_width [expr {double([$die dx]) / $columns}]
set leaf_size 32
# database units: 10 um and 40 um
set leaf_band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set leaf_span [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set branch_size 12
# database units: 40 um
set branch_height [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set column_buffers {}
for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        if {min(int($x / $column_width), $columns - 1) == $column} { lappend members [list $x $y $iterm] }
    }
    # Leaves take their loads along bands of 10 um of height, in x order within a band, and a leaf ends at
    # 32 loads or where its loads would span more than 40 um either way. Taken by height alone, 32 at a
    # time, one leaf in the cell band over the partitions, where flops stand in a few rows across the
    # whole column, spread over 100 um and left 433 ps of slew at SS against the limit of 320, and others
    # spanned 90 by 95 um; the tree's nets are constant in the timing modes, so no later repair sees them.
    set members [lsort -integer -index 0 $members]
    set members [lmap m $members { linsert $m end [expr {[lindex $m 1] / $leaf_band}] }]
    set members [lsort -integer -index 3 $members]
    set groups {}
    set group {}
    foreach member $members {
        lassign $member x y
        if {[llength $group]} {
            set xs [concat [lmap m $group { lindex $m 0 }] $x]
            set ys [concat [lmap m $group { lindex $m 1 }] $y]
            if {[llength $group] == $leaf_size || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $leaf_span
                || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $leaf_span} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $member
    }
    if {[llength $group]} { lappend groups $group }
    set leaves {}
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap m $group { lindex $m 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap m $group { lindex $m 1 }]] / [llength $group]}]
        set name scan_enable_leaf_${column}_[llength $leaves]
        set leaf [add_buffer BUFx4_ASAP7_75t_R ${name}_buffer [list $x $y]]
        set net [odb::dbNet_create $block $name]
        [$leaf findITerm Y] connect $net
        foreach member $group { [lindex $member 2] connect $net }
        lappend leaves $leaf
    }
    set pins {}
    foreach iterm $partition_pins {
        lassign [centre [$iterm getInst]] x y
        if {min(int($x / $column_width), $columns - 1) == $column} { lappend pins $iterm }
    }
    if {![llength $leaves] && ![llength $pins]} continue

    # branches of at most 12 leaves within 40 um of height
    # One column buffer driving a hundred leaves along the die's height left leaf inputs over the slew
    # limit after routing, even with the repair's buffers on the net, and so did a branch of 12 leaves
    # spread over the partitions' rows.
    set groups {}
    set group {}
    foreach leaf $leaves {
        set y [lindex [centre $leaf] 1]
        if {[llength $group] == $branch_size || ([llength $group] && $y - [lindex [centre [lindex $group 0]] 1] > $branch_height)} {
            lappend groups $group
            set group {}
        }
        lappend group $leaf
    }
    if {[llength $group]} { lappend groups $group }
    set branches {}
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap leaf $group { lindex [centre $leaf] 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap leaf $group { lindex [centre $leaf] 1 }]] / [llength $group]}]
        set name scan_enable_branch_${column}_[llength $branches]
        set branch [add_buffer BUFx12f_ASAP7_75t_R ${name}_buffer [list [expr {int($x)}] [expr {int($y)}]]]
        set net [odb::dbNet_create $block $name]
        [$branch findITerm Y] connect $net
        foreach leaf $group { [$leaf findITerm A] connect $net }
        lappend branches $branch
    }
    set leaves $branches

    set places [concat [lmap leaf $leaves { centre $leaf }] [lmap iterm $pins { lrange [$iterm getAvgXY] 1 2 }]]
    set x [expr {[tcl::mathop::+ {*}[lmap p $places { lindex $p 0 }]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $places { lindex $p 1 }]] / [llength $places]}]
    set name scan_enable_column_$column
    set buffer [add_buffer BUFx6f_ASAP7_75t_R ${name}_buffer [list [expr {int($x)}] [expr {int($y)}]]]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach leaf $leaves { [$leaf findITerm A] connect $net }
    foreach iterm $pins { $iterm connect $net }
    lappend column_buffers $buffer
}
set root [add_buffer BUFx8_ASAP7_75t_R scan_enable_root_buffer [port_location scan_en]]
set net [odb::dbNet_create $block scan_enable_root]
[$root findITerm A] connect $scan_enable
[$root findITerm Y] connect $net
foreach buffer $column_buffers { [$buffer findITerm A] connect $net }
puts "scan enable: [llength $loads] pins and [llength $partition_pins] partitions, [llength $column_buffers] columns"

# partition scan port buffers
# Each port of a partition's chain gets a buffer at the port, as every port that switches must.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_lane* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match scan_in* $pin] && ![string match scan_out* $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set bterm [lindex [$net getBTerms] 0]
        set name [regsub -all {[][]} [$bterm getName] _]
        set buffer [add_buffer BUFx2_ASAP7_75t_R ${name}buffer [port_location [$bterm getName]]]
        set inner [odb::dbNet_create $block ${name}partition]
        $iterm disconnect
        $iterm connect $inner
        if {[string match scan_in* $pin]} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
    }
}

# legalisation
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
detailed_placement
global_connect
check_placement -verbose

# The macros stand where placement checked them; a DEF holds no core area to check them against again.
source [file join [file dirname [info script]] checks.tcl]
check_supplies

# chain list
set out [open $build/scan_chains.txt w]
dict for {chain flops} $chains {
    puts $out "chain $chain clock core_clk edge rise length [llength $flops] in scan_in\[$chain\] out scan_out\[$chain\]"
}
dict for {chain flops} $chains {
    foreach inst $flops { puts $out "$chain [$inst getName]" }
}
close $out
puts [exec grep ^chain $build/scan_chains.txt]

save_stage stitch
write_verilog $build/stitch.v
