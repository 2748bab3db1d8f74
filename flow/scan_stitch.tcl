# Scan chains, stitched by location after the first placement
# Chain 15 holds the APB domain's flops and chains 0 to 14 the core's, so no
# chain crosses a clock domain. Each synchronizer's first stage is followed
# in its chain by its own second stage, so the first stage only ever drives
# that flop and never ends a chain.

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15
set apb_chain 15

# Clock domain of a net, traced back through buffers and clock gates to its port
proc clock_port {net} {
    global clock_port_of
    if {[info exists clock_port_of($net)]} { return $clock_port_of($net) }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set port [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set port [clock_port [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_port_of($net) $port
    return $port
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops by domain; a second stage travels with its first
set domain_flops [dict create clk {} pclk {}]
set second_stages {}
set partner [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $port]} {
        error "scan flop [$inst getName] is clocked from '$port', not from clk or pclk"
    }
    set name [$inst getName]
    if {[string match *first_stage* $name]} {
        set second ""
        foreach stage {data_out second_stage} {
            set found [$block findInst [string map [list first_stage $stage] $name]]
            if {$found ne "NULL"} { set second $found }
        }
        if {$second eq ""} { error "no second stage found for synchronizer flop $name" }
        dict set partner $name $second
        lappend second_stages [$second getName]
    }
    dict lappend domain_flops $port $inst
}

# Serpentine order over bands of rows, west to east in even bands and east
# to west in odd ones, so each step of a chain goes to a near neighbour.
set band_height [expr {round($scan_band_height * [$block getDbUnitsPerMicron])}]
proc serpentine {flops} {
    global band_height second_stages partner
    set keyed {}
    foreach inst $flops {
        if {[$inst getName] in $second_stages} continue
        lassign [centre $inst] x y
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set units {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $entry 2]
        if {[dict exists $partner [$inst getName]]} {
            lappend units [list $inst [dict get $partner [$inst getName]]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# Core units cut into chains of nearly equal length
set core_units [serpentine [dict get $domain_flops clk]]
set core_total [llength [dict get $domain_flops clk]]
set chains [lrepeat [expr {$core_chains + 1}] {}]
set chain 0
set count 0
foreach unit $core_units {
    lset chains $chain [concat [lindex $chains $chain] $unit]
    incr count [llength $unit]
    if {$chain < $core_chains - 1 && $count >= ($chain + 1) * $core_total / double($core_chains)} {
        incr chain
    }
}
set apb_flops {}
foreach unit [serpentine [dict get $domain_flops pclk]] { lappend apb_flops {*}$unit }
lset chains $apb_chain $apb_flops

# Old tie cells of the SI pins go once their last load is gone
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# The swap's tie cells were dont_touch only to keep repair off them
foreach inst [$block getInsts] {
    if {[string match scan_tie_* [$inst getName]]} {
        $inst setDoNotTouch 0
        [[$inst findITerm L] getNet] setDoNotTouch 0
    }
}

# Stitching
# scan_out is test_mode AND the chain's last QN. Synthesis folds that gate
# while the chain output is tied low, so a buffer of the tie drives the
# port: the gate is built again in its place.
set and_gate [$db findMaster AND2x2_ASAP7_75t_R]
set test_mode [port_net test_mode]
for {set chain 0} {$chain <= $apb_chain} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    foreach flop [lindex $chains $chain] {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $flop QN]
    }

    set out_net [port_net "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "scan_out\[$chain\] has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match AND2* $master]} {
        [$driver findITerm B] disconnect
        [$driver findITerm B] connect $net
    } elseif {[string match BUF* $master]} {
        set location [$driver getLocation]
        set gate [odb::dbInst_create $block $and_gate scan_out_gate_$chain]
        $gate setLocation {*}$location
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $test_mode
        [$gate findITerm B] connect $net
        [$gate findITerm Y] connect $out_net
        odb::dbInst_destroy $driver
    } else {
        error "scan_out\[$chain\] is driven by $master, neither its gate nor a buffer"
    }
}

# Tie cells, and buffers that repair put behind them, left without loads
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set again 1
    }
}

set lengths [lmap flops $chains { llength $flops }]
puts "scan chains: [llength $chains], flops [tcl::mathop::+ {*}$lengths], lengths $lengths, cells left without loads removed $removed"
