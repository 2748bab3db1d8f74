# Base-layer ECO of dwb on release 1.1's final database: new cells
#   in the environment: STAGE_INPUT (release 1.1 .odb), SDC (one mode's),
#   STAGE_OUTPUT, ECO_PATCH (from scripts/eco_cones.py), SCAN_RECORD

# The constraints propagate the clocks once the tree is built
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/scan_record.tcl
set out_dir $::env(STAGE_OUTPUT)
file mkdir $out_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Timing before the change, functional mode
routed_parasitics $out_dir
report_worst_slack -max -digits 1 > $out_dir/reports/before.rpt
report_worst_slack -min -digits 1 >> $out_dir/reports/before.rpt
foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack -format end -digits 1 >> $out_dir/reports/before.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -format end -digits 1 >> $out_dir/reports/before.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -corner ss -violators -digits 1 >> $out_dir/reports/before.rpt

# Nets near the slew limit
# New wires beside them add coupling that no repair can take back, since
# their drivers keep their sizes, so the routing keeps the tracks beside
# them free, as beside clock wires. A tighter limit for one report lists
# them.
set tight_slew 170
set_max_transition $tight_slew [current_design]
report_check_types -max_slew -corner ss -violators -digits 1 > $out_dir/reports/tight_slew.rpt
set_max_transition 200 [current_design]
set tight [dict create]
set file [open $out_dir/reports/tight_slew.rpt]
set tight_report [read $file]
close $file
foreach line [split $tight_report \n] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+} $line -> instance pin]} continue
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $instance]] }
    if {$inst eq "NULL"} { error "ECO: no instance $instance in the slew report" }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set tight [$net getName] 1 }
}
set file [open $out_dir/reports/tight_nets.txt w]
puts $file [join [lsort [dict keys $tight]] \n]
close $file
puts "ECO: [dict size $tight] nets over $tight_slew ps of slew at SS before the change"

# Start cells and nets
set start [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set net_pins [dict create]
foreach net [$block getNets] {
    dict set net_pins [$net getName] [llength [$net getITerms]]
}
remove_fillers

# Logic patch
# A reference is a new net by name, pin:INSTANCE:PIN for the net on a pin
# of the database, or port:NAME.
set new_cells {}
set new_flops {}
set port_flops {}
set old_nets {}
set rewired {}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc eco_net {reference} {
    global block
    if {[string match port:* $reference]} {
        set bterm [$block findBTerm [string range $reference 5 end]]
        if {$bterm eq "NULL"} { error "ECO: no port [string range $reference 5 end]" }
        set net [$bterm getNet]
        # A data input joins the net after its port buffers, a hold buffer
        # and an input buffer on some ports, like its other loads. Clock
        # ports stay as they are.
        while {1} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
            }
            if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} break
            set net [[[lindex $loads 0] findITerm Y] getNet]
        }
        return $net
    }
    if {[string match pin:* $reference]} {
        set split [string last : $reference]
        set inst_name [string range $reference 4 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "ECO: no instance $inst_name" }
        set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
        if {$iterm eq "NULL"} { error "ECO: no pin $reference" }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block ${inst_name}_[string range $reference [expr {$split + 1}] end]_eco]
            $iterm connect $net
        }
        return $net
    }
    set net [$block findNet $reference]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $reference] }
    return $net
}

proc eco_cell {master_name name pins} {
    global block db new_cells
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "ECO: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "ECO: $master_name has no pin $pin" }
        $iterm connect [eco_net $reference]
    }
    lappend new_cells $inst
}

proc eco_flop {master_name name data output clock port_register} {
    global block db new_cells new_flops port_flops
    # Bus brackets are escaped as the netlist reader stores them, or a DEF
    # reader takes them for a bit index
    set name [string map {[ \\[ ] \\]} $name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "ECO: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm D] connect [eco_net $data]
    if {$output ne ""} { [$inst findITerm QN] connect [eco_net $output] }
    lappend new_cells $inst
    lappend new_flops [list $inst $clock]
    if {$port_register} { lappend port_flops $inst }
}

proc eco_rewire {name pin reference} {
    global block old_nets rewired
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO: no instance $name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $reference]
    if {$old ne "NULL"} { lappend old_nets $old }
    lappend rewired [$inst getName]
}

source $::env(ECO_PATCH)

# Repeated inverters and buffers
# Synthesis gives each cone its own inverter of a shared signal. New
# inverters or buffers on one input net are merged into the first, so that
# an existing net gains one pin for them, not several.
set merged 0
set kept_for [dict create]
foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)} $master -> function]} continue
    set input [[$inst findITerm A] getNet]
    set key "$function [$input getName]"
    if {![dict exists $kept_for $key]} {
        dict set kept_for $key $inst
        continue
    }
    set kept_output [[[dict get $kept_for $key] findITerm Y] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $kept_output
    }
    foreach bterm [$output getBTerms] { error "ECO: a merged cell drives the port [$bterm getName]" }
    set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr merged
}
puts "ECO: $merged repeated inverters and buffers merged"
set changed_registers {}
foreach entry $new_flops { lappend changed_registers [[lindex $entry 0] getName] }
foreach name $rewired { if {$name ni $changed_registers} { lappend changed_registers $name } }
puts "ECO: [llength $new_cells] cells added by the patch, [llength $new_flops] of them flops, [llength $old_nets] pins rewired"

# Dead gates
# A start cell whose outputs reach nothing goes, and so on back through its
# inputs. Registers, clock gates, macros, ties and dont_touch cells stay.
set removed {}
while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[catch {$net getName}]} continue
    if {[llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|fakeram|fakeregfile|TIE)} $master] || [$driver isDoNotTouch]} continue
    set busy 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set other [$iterm getNet]
        if {$other eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            if {$other ne $net && ([llength [$other getITerms]] > 1 || [llength [$other getBTerms]])} { set busy 1 }
        } else {
            lappend inputs $other
        }
    }
    if {$busy} continue
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    if {![catch {$net getName}] && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    lappend old_nets {*}$inputs
}
puts "ECO: [llength $removed] dead start cells removed"
set removed_file [open $out_dir/reports/removed_cells.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file

# First places of the new cells
# Each new cell starts at the mean of the cells and pins that it connects
# to, in a few rounds, since new cells also connect to each other. A new
# register starts at the gate that drives its data.
proc connected_points {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {[dict exists $placed $neighbour]} {
                lappend points [dict get $placed $neighbour]
            } elseif {[$neighbour isPlaced]} {
                lappend points [$neighbour getLocation]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
    }
    return $points
}

set placed [dict create]
for {set round 0} {$round < 6} {incr round} {
    set next [dict create]
    foreach inst $new_cells {
        if {$inst in $port_flops} {
            set driver [eco_driver [[$inst findITerm D] getNet]]
            set points [expr {[dict exists $placed $driver] ? [list [dict get $placed $driver]] : {}}]
        } else {
            set points [connected_points $inst $placed]
        }
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set next $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set placed $next
}
foreach inst $new_cells {
    if {![dict exists $placed $inst]} { error "ECO: [$inst getName] connects to nothing placed" }
    $inst setLocation {*}[dict get $placed $inst]
    $inst setPlacementStatus PLACED
}

# Buffers at the drivers of existing nets
# A start cell keeps its size, so where the new loads on its net lie more
# than 12 um from it, a new buffer beside it takes them and drives the new
# wire, and the existing loads keep theirs.
set new_set [dict create]
foreach inst $new_cells { dict set new_set $inst 1 }
set taps {}
set tap_file [open $out_dir/reports/driver_buffers.rpt w]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || ![dict exists $net_pins [$net getName]]} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[dict exists $new_set [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "NULL" || ![llength $loads] || [dict exists $new_set [$driver getInst]]} continue
    lassign [[$driver getInst] getLocation] dx dy
    set farthest 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] lx ly
        set farthest [expr {max($farthest, abs($lx - $dx) + abs($ly - $dy))}]
    }
    if {$farthest <= 12 * $dbu} continue
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] eco13_tap_[llength $taps]]
    set driven [odb::dbNet_create $block eco13_tap_net_[llength $taps]]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    lappend taps $buffer
    lappend new_cells $buffer
    puts $tap_file [format "%s: %s beside %s, %d new loads up to %.1f um away" [$net getName] [$buffer getName] \
        [[$driver getInst] getName] [llength $loads] [expr {double($farthest) / $dbu}]]
}
close $tap_file
puts "ECO: [llength $taps] buffers at the drivers of existing nets"

# Legalization
# New cells take only row gaps with room for their pins under the M2 wires
# that are held: other cells gaps with at most one M2 wire above them,
# flops, which carry M2 in their pins, gaps with none (ECO_SITES). Start
# cells are locked, so only new cells move, and each gets its own status
# back after.
source $::env(ECO_SITES)

proc place_in_gaps {blocked moving} {
    global block
    set blockages {}
    foreach box $blocked {
        lappend blockages [odb::dbBlockage_create $block {*}$box]
    }
    set free [dict create]
    foreach inst $moving { dict set free $inst 1 }
    foreach inst [$block getInsts] {
        if {![dict exists $free $inst] && [$inst getPlacementStatus] ne "LOCKED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
}

proc legalize_new_cells {} {
    global block start start_status flop_blocked gate_blocked
    set new_insts {}
    set new_flop_insts {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} continue
        lappend new_insts $inst
        if {[string match SDF* [[$inst getMaster] getName]]} { lappend new_flop_insts $inst }
    }
    # Buffers at the drivers first, so that they take the gaps nearest to
    # the start cells that they serve
    set tap_insts {}
    set other_insts {}
    foreach inst $new_insts {
        if {[string match eco13_tap_* [$inst getName]]} { lappend tap_insts $inst } else { lappend other_insts $inst }
    }
    place_in_gaps $gate_blocked $tap_insts
    foreach inst $tap_insts { $inst setPlacementStatus LOCKED }
    foreach inst $other_insts { $inst setPlacementStatus PLACED }
    place_in_gaps $gate_blocked $other_insts
    foreach inst $new_insts { $inst setPlacementStatus PLACED }
    place_in_gaps $flop_blocked $new_flop_insts
    foreach inst $new_insts { $inst setPlacementStatus PLACED }
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} continue
        if {[lrange [dict get $start $name] 0 1] ne [$inst getLocation]} {
            incr moved
            puts "ECO: start cell $name ([[$inst getMaster] getName]) moved from [lrange [dict get $start $name] 0 1] to [$inst getLocation]"
        }
        $inst setPlacementStatus [dict get $start_status $name]
    }
    if {$moved} { error "ECO: $moved start cells moved in legalization" }
}
legalize_new_cells

# Clocks of the new flops
# A new flop joins the nearest leaf of its clock that hangs on no clock
# gate, within the fanout limit. The leaf gets the tree's double spacing
# when it is routed again.
proc clock_port {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [eco_driver $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return "gated" }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
}

set clock_rule [$block findNonDefaultRule CTS_NDR_0]
if {$clock_rule eq "NULL"} { error "ECO: no clock routing rule CTS_NDR_0" }
set clock_file [open $out_dir/reports/new_clocks.rpt w]
foreach entry $new_flops {
    lassign $entry inst clock
    set port [string range $clock 5 end]
    lassign [$inst getLocation] x y
    set best NULL
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {[llength [$net getITerms]] > 32 || [clock_port $net] ne $port} continue
        lassign [$driver getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "ECO: no ungated leaf of $port for [$inst getName]" }
    [$inst findITerm CLK] connect $best
    $best setNonDefaultRule $clock_rule
    puts $clock_file [format "%s: %s (%s), %d loads, driver %.1f um away" [$inst getName] [$best getName] \
        [[[eco_driver $best] getMaster] getName] [expr {[llength [$best getITerms]] - 1}] [expr {double($best_distance) / $dbu}]]
}
close $clock_file

# Scan
# Each new flop joins the chain of its clock domain right after the
# nearest flop of that domain that is not part of a synchronizer.
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [eco_driver $net]
        if {$driver eq "NULL"} { return "" }
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
}

set chain_of [dict create]
set record [open $::env(SCAN_RECORD)]
foreach line [split [read $record] \n] {
    if {[regexp {^(\d+) (\d+) (\S+) \d+$} $line -> chain position name]} { dict set chain_of $name $chain }
}
close $record
set candidates [dict create]
dict for {name chain} $chain_of {
    if {[regexp {stage|sync} $name]} continue
    set other [$block findInst $name]
    if {$other eq "NULL"} continue
    dict lappend candidates [clock_root [[$other findITerm CLK] getNet]] [list {*}[$other getLocation] $other]
}

set scan_file [open $out_dir/reports/new_scan.rpt w]
foreach entry $new_flops {
    set inst [lindex $entry 0]
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $candidates $domain]} { error "ECO: no scan chain of domain $domain" }
    lassign [$inst getLocation] x y
    set neighbour NULL
    set best 0
    foreach candidate [dict get $candidates $domain] {
        lassign $candidate ox oy other
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$neighbour eq "NULL" || $distance < $best} {
            set neighbour $other
            set best $distance
        }
    }
    set found [scan_next [[$neighbour findITerm QN] getNet] 0]
    if {$found eq ""} { error "ECO: chain breaks after [$neighbour getName]" }
    set sink [lindex $found 0]
    set link [$sink getNet]
    $sink disconnect
    [$inst findITerm SI] connect $link
    $sink connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    dict lappend candidates $domain [list $x $y $inst]
    puts $scan_file [format "%s: chain %s, after %s (%.1f um away), before %s" [$inst getName] \
        [dict get $chain_of [$neighbour getName]] [$neighbour getName] [expr {double($best) / $dbu}] \
        [[$sink getInst] getName]]
    dict set chain_of [$inst getName] [dict get $chain_of [$neighbour getName]]
}
close $scan_file

# Hold buffers
# Release 1.1's sign-off times the first scan link at +3.4 ps of hold at
# FF, under the +6.8 ps of release 1.0, and the two next to it at +7.0 and
# +7.1 ps. A buffer beside each flop delays its link.
set hold_pins {
    u_cmd_cdc.u_core.status_cycles\[13\]$_DFF_P_/SI
    u_cmd_cdc.u_core.collect_cycles\[12\]$_DFF_P_/SI
    u_cmd_cdc.u_core.collect_cycles\[13\]$_DFF_P_/SI
}
set hold_master [$db findMaster BUFx2_ASAP7_75t_R]
set hold_index 0
foreach pin_name $hold_pins {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "ECO: no cell for the hold pin $pin_name" }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $hold_master eco13_hold_$hold_index]
    set delayed [odb::dbNet_create $block eco13_hold_net_$hold_index]
    $iterm disconnect
    $iterm connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    incr hold_index
}
puts "ECO: $hold_index hold buffers"
legalize_new_cells

# Spare island of the APB corner
# Between the APB registers and the stall bits of the report register, so
# that release 1.2's change would fit in it with no net over 40 um. After
# each master come the tie nets of its cells, one entry a cell, so that no
# tie takes more than 16 inputs.
set island_x [expr {round(42.0 * $dbu)}]
set island_y [expr {round(8.0 * $dbu)}]
set island_kinds {
    flop SDFHx1_ASAP7_75t_R {0 0 0 0}
    nand NAND2x1_ASAP7_75t_R {1 1 1 1 1 1 1 1 2 2 2 2}
    nor NOR2x1_ASAP7_75t_R {2 2 2 2 3 3 3 3 3 3 3 3}
    inv INVx1_ASAP7_75t_R {4 4 4 4 4 4 4 4}
    mux AO22x1_ASAP7_75t_R {4 4 5 5}
    buf BUFx2_ASAP7_75t_R {5 5}
    buf BUFx4_ASAP7_75t_R {5 5}
}
set island_ties 6
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_nets {}
set island_cells {}
for {set index 0} {$index < $island_ties} {incr index} {
    set net [odb::dbNet_create $block spare_apb_low$index]
    set tie [odb::dbInst_create $block $tie_master spare_apb_tie$index]
    [$tie findITerm L] connect $net
    $tie setLocation $island_x $island_y
    $tie setPlacementStatus PLACED
    lappend tie_nets $net
    lappend island_cells $tie
}
set kind_count [dict create]
foreach {kind master_name ties} $island_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "ECO: no cell $master_name" }
    foreach tie $ties {
        dict incr kind_count $kind
        set inst [odb::dbInst_create $block $master spare_apb_$kind[expr {[dict get $kind_count $kind] - 1}]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect [lindex $tie_nets $tie] }
        }
        $inst setLocation $island_x $island_y
        $inst setPlacementStatus PLACED
        lappend island_cells $inst
    }
}
foreach net $tie_nets {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > 16} { error "ECO: [$net getName] has $loads loads" }
}
set_dont_touch [get_cells spare_apb_*]
set_dont_touch [get_nets spare_apb_low*]
legalize_new_cells
set xs {}
set ys {}
foreach inst $island_cells {
    lappend xs [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    lappend ys [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
}
puts [format "ECO: island spare_apb, %d cells between (%.1f, %.1f) and (%.1f, %.1f) um" [llength $island_cells] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

# New cells
# Sizes and buffers come later, at the drivers, from the slew of the routed
# nets (flow/eco_cells_repair.tcl). A repair here, on estimated wires, would
# also put existing loads behind new buffers.
set new_names [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} { dict set new_names [$inst getName] 1 }
}

# Existing nets that gain pins
set gained [open $out_dir/reports/gained_loads.rpt w]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $net_pins $name] || [$net isSpecial]} continue
    set added {}
    foreach iterm [$net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]] && ![$iterm isOutputSignal]} {
            lappend added "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {![llength $added]} continue
    set driver [eco_driver $net]
    puts $gained "$name ([expr {$driver eq "NULL" ? "port" : [[$driver getMaster] getName]}]): [llength $added] new pins, [dict get $net_pins $name] before: [join $added { }]"
}
close $gained

filler_placement $fill_cells
global_connect
check_placement

# Nets that gain or lose a pin lose their wiring
set changed [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]} {
        dict set changed $name $net
        continue
    }
    foreach iterm [$net getITerms] {
        if {![dict exists $start [[$iterm getInst] getName]]} {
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
puts "ECO: [dict size $changed] nets to route again, [llength $new_cells] patch and hold cells, [llength [$block getInsts]] cells"

set file [open $out_dir/reports/new_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        puts $file [$inst getName]
    }
}
close $file

write_db $out_dir/patched.odb
write_def $out_dir/patched.def
