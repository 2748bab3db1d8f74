# Scan flops: every flop becomes its scan twin under the same name
# SE follows scan_en. SI is tied low until the chains are stitched after the
# first placement. Flops of one module share a tie cell, 24 at most, so the
# tie nets stay short and under the fanout limit. Ties and their nets are
# dont_touch, or repair gives every SI pin a tie cell of its own.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_R]
set ties_per_cell 24

set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} continue
    set name [$inst getName]
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    set module [string range $name 0 [string last . $name]]
    dict lappend groups $module $scan
}

set swapped 0
set tie_count 0
dict for {module flops} $groups {
    for {set first 0} {$first < [llength $flops]} {incr first $ties_per_cell} {
        set tie [odb::dbInst_create $block $tie_low scan_tie_$tie_count]
        set net [odb::dbNet_create $block scan_tie_$tie_count]
        [$tie findITerm L] connect $net
        foreach flop [lrange $flops $first [expr {$first + $ties_per_cell - 1}]] {
            [$flop findITerm SI] connect $net
            incr swapped
        }
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        incr tie_count
    }
}
puts "scan swap: $swapped flops, $tie_count tie cells"
