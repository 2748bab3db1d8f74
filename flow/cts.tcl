# Clock trees of dwb, from the scan stage's database
#   in the environment: STAGE_INPUT (.odb with scan chains), SDC, STAGE_OUTPUT (folder)

source [file dirname [info script]]/setup.tcl
set out_dir $::env(STAGE_OUTPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers

# SRAM clock pins off the root
# The tree builder would give the macros a tree of their own, clocked well
# before the registers that they talk to. They are taken off now and joined
# to the register tree's leaves once it stands.
set clock_ports {clk pclk}
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set port [lindex [$net getBTerms] 0]
        if {$port eq "" || [$port getName] ni $clock_ports} continue
        lappend macro_clock_pins [list $iterm $net]
        $iterm disconnect
    }
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# Trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew

# A clock port that still drives registers itself gets one buffer
foreach name $clock_ports {
    set net [[$block findBTerm $name] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr sinks }
    }
    if {$sinks} {
        insert_buffer -net [$net getName] -buffer_cell $cts_root_buffer -buffer_name ${name}_root_buffer -net_name ${name}_root
        puts "$name drove $sinks registers directly: root buffer added"
    }
}

# Leaf buffers of a clock port's ungated register tree
proc leaf_buffers {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        set registers 0
        foreach load [$output getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} { incr registers }
        }
        if {$registers} { lappend leaves $inst }
        lappend leaves {*}[leaf_buffers $output]
    }
    return $leaves
}

# SRAM clock pins back on the register tree
# A leaf of the tree cannot take the 25 fF of a macro clock pin and its
# wire, so each macro gets a buffer of its own beside its pins, driven from
# the net that feeds the nearest leaf buffer. The macro is then one buffer
# down from the same branch point as the registers near it.
set macro_pins_by_inst [dict create]
foreach entry $macro_clock_pins {
    lassign $entry iterm root
    dict lappend macro_pins_by_inst [[$iterm getInst] getName] $entry
}
set macro_buffer [[ord::get_db] findMaster $cts_macro_buffer]
set macro_index 0
dict for {name entries} $macro_pins_by_inst {
    set root [lindex $entries 0 1]
    set port [[lindex [$root getBTerms] 0] getName]
    if {![info exists leaves($port)]} { set leaves($port) [leaf_buffers [[$block findBTerm $port] getNet]] }
    lassign [[lindex $entries 0 0] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves($port) {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf of the $port tree for $name" }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_[incr macro_index]]
    set net [odb::dbNet_create $block [$buffer getName]_net]
    $net setSigType CLOCK
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach entry $entries { [lindex $entry 0] connect $net }
    puts [format "%s: %d clock pins on %s, fed from %s (%.1f um from leaf %s)" $name [llength $entries] [$buffer getName] \
        [$feed getName] [expr {$best_distance / double($dbu)}] [$best getName]]
}
detailed_placement

# Constraints again with the tree built, so that the port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Repair: slew and fanout, then setup at SS and hold at SS and FF with a
# margin, shift paths included
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_db $out_dir/dwb.odb
write_def $out_dir/dwb.def

source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clock_report.tcl
report_worst_slack -min -digits 1 > $out_dir/reports/hold.rpt
report_tns -min -digits 1 >> $out_dir/reports/hold.rpt
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -format end -digits 1 >> $out_dir/reports/hold.rpt
}

# Shift mode last, since its constraints replace the layout's
source [file dirname [info script]]/shift_report.tcl
