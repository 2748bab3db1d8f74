# Reports of a placed dwb: setup at SS, the accumulator loop at SS and FF,
# electrical limits, area and cells

set reports $out_dir/reports
file mkdir $reports

# Setup at SS
# The fast corner never sets the worst setup slack, so these figures are those of SS.
report_worst_slack -max -digits 1 > $reports/setup_ss.rpt
report_tns -max -digits 1 >> $reports/setup_ss.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -format end >> $reports/setup_ss.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $reports/worst_paths_ss.rpt

# Accumulator forwarding loop: the S register of each bank back to itself,
# setup and hold at SS and at FF
# Both checks end at the D pins. The scan path from one S register to the
# next is shorter than any loop path and would otherwise stand as its hold.
foreach corner {ss ff} {
    set loop_report [open $reports/forwarding_loop_$corner.rpt w]
    set ends {}
    for {set bank 0} {$bank < 4} {incr bank} {
        set registers [get_cells -quiet -filter "ref_name =~ SDF*" "g_accumulator\\\[$bank\\\].u_accumulator.u_add.sum_*"]
        if {![llength $registers]} {
            close $loop_report
            error "no S register found in accumulator $bank"
        }
        set data_pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
        set line [format "bank %d: %d S register bits" $bank [llength $registers]]
        foreach check {setup hold} delay {max min} {
            set path [lindex [find_timing_paths -from $registers -to $data_pins -path_delay $delay -corner $corner] 0]
            append line [format ", %s slack %.1f ps" $check [get_property $path slack]]
            lappend ends [format "bank %d %s: from %s to %s" $bank $check \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        puts $loop_report $line
    }
    puts $loop_report [join $ends \n]
    close $loop_report
    set registers [get_cells -filter "ref_name =~ SDF*" "g_accumulator\\\[*\\\].u_accumulator.u_add.sum_*"]
    set data_pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
    foreach delay {max min} {
        report_checks -path_delay $delay -corner $corner -from $registers -to $data_pins -digits 1 >> $reports/forwarding_loop_$corner.rpt
    }
}

# Slew, capacitance and fanout at SS
report_check_types -max_slew -max_capacitance -max_fanout -corner ss -violators -digits 1 > $reports/electrical_ss.rpt

# Area and utilization
report_design_area > $reports/area.rpt

# Cells by kind and threshold voltage, taps and ties included
set kinds {}
set flavours {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(\w+?)(x[\dp]+\w*)?_ASAP7_75t_(\w+)$} $master -> kind drive vt]} {
        dict incr kinds $kind
        dict incr flavours $vt
        incr total
    } else {
        dict incr kinds $master
    }
}
set cell_report [open $reports/cells.rpt w]
puts $cell_report [format "standard cells %d" $total]
dict for {vt count} $flavours {
    puts $cell_report [format "  %-4s %6d  %5.1f%%" [dict get {L LVT R RVT SL SLVT} $vt] $count [expr {100.0 * $count / $total}]]
}
puts $cell_report "cells by kind"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts $cell_report [format "  %-20s %6d" $kind $count]
}
close $cell_report
set slvt_share [expr {[dict exists $flavours SL] ? 100.0 * [dict get $flavours SL] / $total : 0.0}]
if {$slvt_share >= 25.0} {
    error [format "SLVT share %.1f%% is over the leakage budget of 25%%" $slvt_share]
}
