# Base-layer ECO of dwb: repair of the new connections on the routed layout
#   in the environment: STAGE_INPUT (.odb of the last route), SPEF (its
#   extraction), SDC, STAGE_OUTPUT, NEW_CELLS (cells that the ECO added),
#   HOLD_PINS (pins under +8.5 ps of hold at FF in either mode), FAULTS
#   (the last route's rule check), ECO_SITES
#
# The last route shows the slew and hold that estimates missed. Each net
# over the slew bound is mended at its driver: a new gate is sized up, and
# a start cell or a flop, which keep their size, gets a new buffer beside it
# that takes the new loads. Each pin under +8.5 ps of hold at FF gets a
# buffer beside it. Only new cells change, and only the nets that gain or
# lose a pin are routed again.

# The constraints propagate the clocks once the tree is built
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set out_dir $::env(STAGE_OUTPUT)
file mkdir $out_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
}

set new_names [dict create]
set file [open $::env(NEW_CELLS)]
foreach name [split [string trim [read $file]] \n] { dict set new_names $name 1 }
close $file

# Start of this round
set start [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set net_pins [dict create]
foreach net [$block getNets] {
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# Nets over the bound
# The bound keeps room for the change in coupling once the nets are
# routed again.
set bound 180.0
set plan {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set driver NULL
    set new_loads {}
    # A drive buffer of an earlier round already stands beside the driver,
    # so it is not a new load to buffer again. Where the slow pins are the
    # existing loads, such chains gained nothing: two nets had three
    # buffers in series after the last round.
    foreach iterm [$net getITerms] {
        set load_name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[dict exists $new_names $load_name] && ![string match eco13_drive_* $load_name]} {
            lappend new_loads $iterm
        }
    }
    if {$driver eq "NULL"} continue
    set driver_new [dict exists $new_names [[$driver getInst] getName]]
    if {!$driver_new && ![llength $new_loads]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $bound} { lappend plan [list $net $driver $driver_new $new_loads $worst] }
}

# A start cell with no new load can still be slow from its input: there
# the input's net, if it has new loads, sheds them
set planned [dict create]
foreach entry $plan { dict set planned [lindex $entry 0] 1 }
foreach entry $plan {
    lassign $entry net driver driver_new new_loads worst
    if {$driver_new || [llength $new_loads]} continue
    foreach iterm [[$driver getInst] getITerms] {
        set input [$iterm getNet]
        if {[$iterm isOutputSignal] || $input eq "NULL" || [$input isSpecial] || [dict exists $planned $input]} continue
        set upstream NULL
        set upstream_loads {}
        foreach other [$input getITerms] {
            if {[$other isOutputSignal]} {
                set upstream $other
            } elseif {[dict exists $new_names [[$other getInst] getName]]} {
                lappend upstream_loads $other
            }
        }
        if {$upstream eq "NULL" || ![llength $upstream_loads] || [dict exists $new_names [[$upstream getInst] getName]]} continue
        lappend plan [list $input $upstream 0 $upstream_loads $worst]
        dict set planned $input 1
    }
}

# Larger drive of the same function, or none
proc larger_master {master_name} {
    global db
    if {![regexp {^(.*?)x(\d+)(p\d+)?(f?)_(ASAP7_75t_\w+)$} $master_name -> function drive fraction flavour library]} { return "" }
    set now [expr {$drive + ($fraction eq "" ? 0 : 0.5)}]
    set best ""
    set best_drive 0
    foreach candidate {1 1p5 2 3 4 5 6} {
        set value [expr {[string map {p5 .5} $candidate]}]
        if {$value <= $now} continue
        set master [$db findMaster ${function}x${candidate}_$library]
        if {$master ne "NULL" && ($best eq "" || $value < $best_drive)} {
            set best [$master getName]
            set best_drive $value
        }
    }
    return $best
}

# Names not yet taken, since each round adds its own cells
proc fresh {kind base} {
    global block
    set number 0
    while {[$block find$kind $base$number] ne "NULL"} { incr number }
    return $base$number
}

set report [open $out_dir/reports/repair.rpt w]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set index 0
set resized {}
foreach entry $plan {
    lassign $entry net driver driver_new new_loads worst
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {!$driver_new && ![llength $new_loads]} {
        puts $report [format "%-32s %6.1f ps: no new load; its input sheds them" [$net getName] $worst]
        continue
    }
    set larger [expr {$driver_new && ![string match SDF* $master] ? [larger_master $master] : ""}]
    if {$larger ne ""} {
        $inst swapMaster [$db findMaster $larger]
        lappend resized $inst
        puts $report [format "%-32s %6.1f ps: %s sized from %s to %s" [$net getName] $worst [$inst getName] $master $larger]
        continue
    }
    # A buffer beside the driver takes the new loads, or every load when
    # the driver is itself new
    set loads $new_loads
    if {$driver_new} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master [fresh Inst eco13_drive_]]
    set driven [odb::dbNet_create $block [fresh Net eco13_drive_net_]]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts $report [format "%-32s %6.1f ps: %s beside %s (%s) takes %d loads" [$net getName] $worst \
        [$buffer getName] [$inst getName] $master [llength $loads]]
    incr index
}

# Hold buffers
set hold_master [$db findMaster BUFx2_ASAP7_75t_R]
set hold_count 0
set file [open $::env(HOLD_PINS)]
foreach line [lsort -unique [split [string trim [read $file]] \n]] {
    if {$line eq ""} continue
    lassign $line pin_name slack
    set split [string last / $pin_name]
    set name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$split - 1}]]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO repair: no cell for the hold pin $pin_name" }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] eq ""} continue
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $hold_master [fresh Inst eco13_hold_]]
    set delayed [odb::dbNet_create $block [fresh Net eco13_hold_net_]]
    $iterm disconnect
    $iterm connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts $report [format "%-32s %6.2f ps of hold at FF: %s in front of it" $pin_name $slack [$buffer getName]]
    incr index
    incr hold_count
}
close $file
puts "ECO repair: [llength $plan] nets over $bound ps, $hold_count pins under 8.5 ps of hold, [expr {$index - $hold_count}] drive and $hold_count hold buffers added"

# New cells at routing faults
# Where the router left a fault among the held wires, the new cells within
# half a micron of it move to other gaps, and their own are closed to them.
set crowded {}
set closed {}
set faults ""
if {[file exists $::env(FAULTS)]} {
    set file [open $::env(FAULTS)]
    set faults [read $file]
    close $file
}
set new_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} { lappend new_insts $inst }
}
foreach {-> x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $faults] {
    set reach [expr {round(0.5 * [$block getDefUnits])}]
    set box [list [expr {round($x0 * [$block getDefUnits]) - $reach}] [expr {round($y0 * [$block getDefUnits]) - $reach}] \
        [expr {round($x1 * [$block getDefUnits]) + $reach}] [expr {round($y1 * [$block getDefUnits]) + $reach}]]
    foreach inst $new_insts {
        if {$inst in $crowded} continue
        set cell [$inst getBBox]
        if {[$cell xMin] > [lindex $box 2] || [$cell xMax] < [lindex $box 0] ||
            [$cell yMin] > [lindex $box 3] || [$cell yMax] < [lindex $box 1]} continue
        lappend crowded $inst
        lappend closed [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        puts $report [format "%-32s at a routing fault: moves to another gap" [$inst getName]]
    }
}
close $report
puts "ECO repair: [llength $crowded] new cells at routing faults move"

# Legalization in the gaps that new cells may take, as in the first round.
# The fill is taken out first and put back after.
remove_fillers
source $::env(ECO_SITES)
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} { lappend added $inst }
}
set blockages {}
foreach box [concat $gate_blocked $closed] { lappend blockages [odb::dbBlockage_create $block {*}$box] }
# A new gate that was sized up may move, since it is wider now
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && $inst ni $resized && $inst ni $crowded} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    if {[lrange [dict get $start $name] 0 1] ne [$inst getLocation] && $inst ni $resized && $inst ni $crowded} { incr moved }
    $inst setPlacementStatus [dict get $start_status $name]
}
if {$moved} { error "ECO repair: $moved cells moved in legalization" }

# A database read from a DEF has lost the supply rules, so they are given
# again before the new fill and buffers are joined to the rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
filler_placement $fill_cells
global_connect
check_placement

# Nets that gain or lose a pin, or touch a resized cell, lose their wiring
set changed [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} {
        dict set changed $name $net
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $start [$inst getName]] && [dict get $start [$inst getName]] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
            dict set changed $name $net
            break
        }
    }
}
set file [open $out_dir/reports/changed_nets.txt w]
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $file $name
}
close $file

set file [open $out_dir/reports/new_cells.txt w]
puts $file [join [dict keys $new_names] \n]
foreach inst $added { puts $file [$inst getName] }
close $file
puts "ECO repair: [dict size $changed] nets to route again"

write_db $out_dir/patched.odb
write_def $out_dir/patched.def
