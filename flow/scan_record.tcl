# Record of the scan chains as the database holds them
# Each chain is traced from scan_in through buffers and inverters to the SI
# pins and on from each flop's QN, up to the scan_out gate. A line gives
# the chain, the position, the flop and the number of inversions between
# scan_in and the flop's state. ASAP7's scan flop has only QN, so the count
# grows by one at every flop. The last line of a chain gives the inversions
# up to scan_out.

proc scan_next {net inversions} {
    # {pin inversions} of the SI pin or scan_out gate that the net reaches
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} { return [list $iterm $inversions] }
        if {$pin eq "B" && [string match scan_out_gate_* [$inst getName]]} { return [list $iterm $inversions] }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set output NULL
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} { set output [$other getNet] }
            }
            if {$output eq "NULL"} continue
            set found [scan_next $output [expr {$inversions + [string match INV* $master]}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc scan_port {net} {
    # Name of the output port behind a net and its buffers
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        return [scan_port [[$inst findITerm Y] getNet]]
    }
    return ""
}

proc write_scan_chains {path} {
    set block [ord::get_db_block]
    set record [open $path w]
    puts $record "# chain position flop inversions"
    set total 0
    for {set chain 0} {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
        set net [$bterm getNet]
        set inversions 0
        set position 0
        while {1} {
            set found [expr {$net eq "NULL" ? "" : [scan_next $net $inversions]}]
            if {$found eq ""} {
                close $record
                error "scan chain $chain breaks after $position flops"
            }
            lassign $found iterm inversions
            set inst [$iterm getInst]
            if {[string match scan_out_gate_* [$inst getName]]} {
                set port [scan_port [[$inst findITerm Y] getNet]]
                if {$port ne "scan_out\[$chain\]"} {
                    close $record
                    error "scan chain $chain ends on [$inst getName], which does not drive scan_out\[$chain\]"
                }
                break
            }
            puts $record "$chain $position [$inst getName] $inversions"
            incr position
            incr inversions
            set net [[$inst findITerm QN] getNet]
        }
        puts $record "$chain end scan_out\[$chain\] $inversions"
        puts "scan chain $chain: $position flops, $inversions inversions to scan_out"
        incr total $position
    }
    close $record
    return $total
}
