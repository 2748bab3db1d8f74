# Functional ECO of dwb on release 1.0's final database
#   in the environment: STAGE_INPUT (final .odb), SDC, STAGE_OUTPUT (folder),
#   ECO_PATCH (cells and connections from scripts/eco_cones.py),
#   SCAN_RECORD (the chains of the database, flow/scan_record.tcl's format)

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/scan_record.tcl
set out_dir $::env(STAGE_OUTPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
file mkdir $out_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set_routing_layers -signal $signal_layers
remove_fillers

# Timing before the change
routed_parasitics $out_dir
report_worst_slack -max -digits 1 > $out_dir/reports/before.rpt
report_tns -max -digits 1 >> $out_dir/reports/before.rpt
report_worst_slack -min -digits 1 >> $out_dir/reports/before.rpt
report_tns -min -digits 1 >> $out_dir/reports/before.rpt

# Start cells: place, master and status
# Every start cell is locked whenever the legalizer runs, so only new cells
# move, and is set back to its own status after.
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
global_route -start_incremental

# Logic patch
# A reference is a new net by name, pin:INSTANCE:PIN for the net on a pin
# of the database, or port:NAME.
set new_cells {}
set new_flops {}
set port_flops {}
set old_nets {}
set rewired {}

proc eco_net {reference} {
    global block
    if {[string match port:* $reference]} {
        set bterm [$block findBTerm [string range $reference 5 end]]
        if {$bterm eq "NULL"} { error "ECO: no port [string range $reference 5 end]" }
        set net [$bterm getNet]
        # A data input joins the net after its port buffer, like its other
        # loads. Clock ports stay as they are, since their trees are found
        # from the port.
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend buffers [$iterm getInst]
            }
        }
        if {[llength $buffers] == 1 && [llength [$net getITerms]] == 1} {
            return [[[lindex $buffers 0] findITerm Y] getNet]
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
    # Bus brackets in a name are escaped as the netlist reader stores them,
    # or a DEF reader takes them for a bit index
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
set changed_registers {}
foreach entry $new_flops { lappend changed_registers [[lindex $entry 0] getName] }
foreach name $rewired { if {$name ni $changed_registers} { lappend changed_registers $name } }
puts "ECO: [llength $new_cells] cells added by the patch, [llength $new_flops] of them flops, [llength $old_nets] pins rewired"

# Dead gates
# A start cell whose outputs no longer reach anything goes, and so on back
# through its inputs. Registers, clock gates, macros, ties of the scan swap
# and clock-tree cells are never removed.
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
# to, in a few rounds, since new cells also connect to each other.
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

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

proc legalize_new_cells {} {
    global block start start_status
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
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
# New flops within 20 um of each other and on one clock are grouped, 16 at
# most. Each group gets a copy of the nearest leaf buffer of that clock,
# driven from the same net as the original, so its latency matches that
# leaf's and the existing leaves keep their loads.
proc clock_leaves {net leaves} {
    upvar $leaves found
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set found $net 1
        } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { clock_leaves [$other getNet] found }
            }
        }
    }
}

set groups {}
foreach entry $new_flops {
    lassign $entry inst clock
    lassign [$inst getLocation] x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] group_clock gx gy members
        if {$group_clock ne $clock || [llength $members] >= 16} continue
        if {abs($gx - $x) + abs($gy - $y) > 20 * $dbu} continue
        lappend members $inst
        set count [llength $members]
        set gx [expr {($gx * ($count - 1) + $x) / $count}]
        set gy [expr {($gy * ($count - 1) + $y) / $count}]
        lset groups $index [list $group_clock $gx $gy $members]
        set joined 1
        break
    }
    if {!$joined} { lappend groups [list $clock $x $y [list $inst]] }
}

set clock_buffers 0
set joined_leaves 0
set max_fanout 32
foreach group $groups {
    lassign $group clock gx gy members
    set root [eco_net $clock]
    set leaves [dict create]
    clock_leaves $root leaves
    if {![dict size $leaves]} { error "ECO: no clock leaf under $clock" }
    set best ""
    set best_distance 0
    foreach leaf [dict keys $leaves] {
        set driver [eco_driver $leaf]
        if {$driver eq "NULL"} continue
        lassign [$driver getLocation] lx ly
        set distance [expr {abs($lx - $gx) + abs($ly - $gy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "ECO: no driven clock leaf under $clock" }
    # A leaf driver on a clock gate's output is not copied as it stands: a
    # second large buffer there would slow the gate's own flops, and a copied
    # gate is a clock gate that the RTL lacks. The group joins that leaf
    # while its fanout stays within the limit of 32, and takes a copy of the
    # smallest tree buffer otherwise. A driver on a buffer net is copied,
    # with the same input as its original.
    set parent NULL
    if {![string match ICG* [[$best getMaster] getName]]} {
        set parent [eco_driver [[$best findITerm A] getNet]]
    }
    set on_gate [expr {[string match ICG* [[$best getMaster] getName]] ||
        ($parent ne "NULL" && [string match ICG* [[$parent getMaster] getName]])}]
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set leaf [$iterm getNet] }
    }
    if {$on_gate && [llength [$leaf getITerms]] - 1 + [llength $members] <= $max_fanout} {
        incr joined_leaves
    } else {
        # On a gate's output the copy is the smallest tree buffer, which
        # loads the gate least
        set master [expr {$on_gate ? [$db findMaster [lindex $cts_buffers 0]] : [$best getMaster]}]
        set copy [odb::dbInst_create $block $master eco11_clock_$clock_buffers]
        set leaf [odb::dbNet_create $block eco11_clock_net_$clock_buffers]
        foreach iterm [$best getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $leaf
            } else {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        $copy setLocation [expr {int($gx)}] [expr {int($gy)}]
        $copy setPlacementStatus PLACED
        lappend new_cells $copy
        incr clock_buffers
    }
    foreach inst $members {
        [$inst findITerm CLK] connect $leaf
    }
}
puts "ECO: [llength $new_flops] new flops in [llength $groups] clock groups, $clock_buffers leaf buffers copied, $joined_leaves leaves of clock gates joined"
legalize_new_cells

# Scan
# Each new flop joins a chain of its own clock domain right after the
# nearest flop of that domain. Synchronizer flops are passed over, so no
# chain gains a load on a first stage. The record of the database gives
# each chain's flops, and the chain that holds the APB registers is the APB
# domain's.
proc clock_port {net} {
    # Port at the root of the clock tree that drives a net
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
        if {$net eq "NULL"} { return "" }
    }
}

proc clock_source {net} {
    # First clock gate or port above a clock net
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [eco_driver $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set input [$driver findITerm A]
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
set chain_domain [dict create]
dict for {name chain} $chain_of {
    if {[dict exists $chain_domain $chain]} continue
    dict set chain_domain $chain [clock_port [[[$block findInst $name] findITerm CLK] getNet]]
}

set candidates [dict create]
dict for {name chain} $chain_of {
    if {[regexp {stage|sync} $name]} continue
    set other [$block findInst $name]
    dict lappend candidates [dict get $chain_domain $chain] [list {*}[$other getLocation] $other [clock_source [[$other findITerm CLK] getNet]]]
}

set chain_length [dict create]
dict for {name chain} $chain_of { dict incr chain_length $chain }

set stitched 0
foreach entry $new_flops {
    set inst [lindex $entry 0]
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $candidates $domain]} { error "ECO: no scan chain of domain $domain" }
    lassign [$inst getLocation] x y
    # Flops behind the same clock gate come first, within 60 um, since
    # their clock arrives with the new flop's and the shift path needs no
    # hold delay
    set source [clock_source [[$inst findITerm CLK] getNet]]
    set nearest {}
    foreach candidate [dict get $candidates $domain] {
        lassign $candidate ox oy other other_source
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$other_source ne $source} { set distance [expr {$distance + 60 * $dbu}] }
        lappend nearest [list $distance $other]
    }
    set nearest [lsort -real -index 0 $nearest]
    # Of the flops within 20 um of the nearest one, the one on the shortest chain
    set limit [expr {[lindex $nearest 0 0] + 20 * $dbu}]
    set neighbour NULL
    foreach candidate $nearest {
        lassign $candidate distance other
        if {$distance > $limit} break
        set chain [dict get $chain_of [$other getName]]
        if {$neighbour eq "NULL" || [dict get $chain_length $chain] < [dict get $chain_length [dict get $chain_of [$neighbour getName]]]} {
            set neighbour $other
        }
    }
    if {$neighbour eq "NULL"} { error "ECO: no scan flop of domain $domain for [$inst getName]" }
    set found [scan_next [[$neighbour findITerm QN] getNet] 0]
    if {$found eq ""} { error "ECO: chain breaks after [$neighbour getName]" }
    set sink [lindex $found 0]
    set link [$sink getNet]
    $sink disconnect
    [$inst findITerm SI] connect $link
    $sink connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    dict set chain_of [$inst getName] [dict get $chain_of [$neighbour getName]]
    dict incr chain_length [dict get $chain_of [$neighbour getName]]
    incr stitched
}
puts "ECO: $stitched new flops stitched into the chains"

# Spare islands
set spare_cells_before [llength [$block getInsts]]
source [file dirname [info script]]/eco_spares.tcl

check_placement

# Wires of every net whose pins changed go, and the incremental route builds
# them again
proc snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        dict set pins [$net getName] [llength [$net getITerms]]
    }
    return [list $cells $pins]
}

proc route_changes {before report} {
    global block signal_layers
    lassign $before cells pins
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} continue
        if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO: [dict size $touched] nets to route again"
    set file [open $report w]
    puts $file [join [lsort [dict keys $touched]] \n]
    close $file
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
        -output_drc [file rootname $report]_drc.rpt -verbose 1
}

route_changes [list $start $net_pins] $out_dir/reports/rerouted_nets.txt

# Repair of the new logic
# Slew, hold and setup are judged on the extracted routing. Start cells and every
# net that reaches no new cell are dont_touch, so repair buffers and sizes
# only the new logic, and only what it changes is routed again.
routed_parasitics $out_dir
report_worst_slack -max -digits 1 > $out_dir/reports/first_route.rpt
report_worst_slack -min -digits 1 >> $out_dir/reports/first_route.rpt
foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -group_path_count 30 -format end -digits 1 >> $out_dir/reports/first_route.rpt
    report_checks -path_delay min -corner $corner -group_path_count 30 -format end -digits 1 >> $out_dir/reports/first_route.rpt
}
report_checks -path_delay max -corner ss -fields {fanout capacitance slew} -digits 1 >> $out_dir/reports/first_route.rpt
report_checks -path_delay min -corner ff -fields {fanout capacitance slew} -digits 1 >> $out_dir/reports/first_route.rpt
write_db $out_dir/first_route.odb
set new_names [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} { dict set new_names [$inst getName] 1 }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set reaches_new 0
    foreach iterm [$net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]]} { set reaches_new 1; break }
    }
    if {!$reaches_new} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
set kept_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_cells $inst
    }
}
set before [snapshot]
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
# The new flops' scan enables load the enable nets of their neighbours
repair_design
# Setup keeps twice the flow's margin, since the repaired nets are timed on
# estimates until they are routed again
repair_timing -setup -setup_margin [expr {2 * $setup_margin}]
# Hold keeps the flow's margin, since the new scan links and the joined
# leaves move the hold of start flops that repair may not touch
repair_timing -hold -hold_margin $hold_margin
legalize_new_cells
foreach net $kept_nets { $net setDoNotTouch 0 }
foreach inst $kept_cells { $inst setDoNotTouch 0 }
route_changes $before $out_dir/reports/repaired_nets.txt


filler_placement $fill_cells
global_connect
check_placement

write_db $out_dir/dwb.odb
write_def $out_dir/dwb.def
write_verilog $out_dir/dwb.v
write_scan_chains $out_dir/scan_chains.txt

routed_parasitics $out_dir
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clock_report.tcl
report_worst_slack -min -digits 1 > $out_dir/reports/hold.rpt
report_tns -min -digits 1 >> $out_dir/reports/hold.rpt
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -format end -digits 1 >> $out_dir/reports/hold.rpt
}

# Paths into the new and changed registers
set ends {}
foreach name $changed_registers {
    lappend ends [get_pins $name/D]
}
foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -to $ends -group_path_count 5 -format end -digits 1 > $out_dir/reports/new_logic_$corner.rpt
    report_checks -path_delay min -corner $corner -to $ends -group_path_count 5 -format end -digits 1 >> $out_dir/reports/new_logic_$corner.rpt
    report_checks -path_delay max -corner $corner -to $ends -digits 1 >> $out_dir/reports/new_logic_$corner.rpt
}

# Shift mode last, since its constraints replace the layout's
source [file dirname [info script]]/shift_report.tcl
