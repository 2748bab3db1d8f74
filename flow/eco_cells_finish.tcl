# Base-layer ECO of dwb: checks and reports of the spliced layout
#   in the environment: STAGE_INPUT (.odb of the spliced DEF), SDC (the
#   functional mode's), SHIFT_SDC, STAGE_OUTPUT, ECO_PATCH, ROUTE_CHECKS,
#   GAINED (the first round's list of existing nets that gained pins),
#   NEXT_ROUND (set where a repair round follows)

# The constraints propagate the clocks once the tree is built
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/scan_record.tcl
set out_dir $::env(STAGE_OUTPUT)
set block [ord::get_db_block]

# Placement and wiring
# ROUTE_CHECKS sets wiring_faults and drc_count from the router's own checks.
check_placement
source $::env(ROUTE_CHECKS)
puts "ECO finish: $wiring_faults wiring faults, $drc_count routing rule violations"
# Before the last round, the repair moves the new cells at the faults
set last_round [expr {![info exists ::env(NEXT_ROUND)]}]
if {$last_round && ($wiring_faults > 0 || $drc_count > 0)} {
    error "ECO finish: the spliced layout has $wiring_faults wiring faults and $drc_count rule violations"
}

# Every cell on the rails
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
if {$floating} { error "ECO finish: $floating supply pins on no net" }

# The DEF does not carry dont_touch, which keeps repair off the spare cells
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

write_db $out_dir/dwb.odb
write_def $out_dir/dwb.def
write_verilog $out_dir/dwb.v
write_scan_chains $out_dir/scan_chains.txt

# Functional mode
routed_parasitics $out_dir
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clock_report.tcl
report_worst_slack -min -digits 1 > $out_dir/reports/hold.rpt
report_tns -min -digits 1 >> $out_dir/reports/hold.rpt
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -sort_by_slack -format end -digits 1 >> $out_dir/reports/hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -corner ff -violators -digits 1 > $out_dir/reports/electrical_ff.rpt

# Paths into the new and changed registers and through the new cells
set registers {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] \n] {
    if {[regexp {^eco_(flop \S+|rewire) \{([^\}]+)\}} $line -> kind name]} { lappend registers $name }
}
close $file
set data_pins {}
foreach name $registers {
    lappend data_pins [get_pins [string map {[ \\[ ] \\]} $name]/D]
}
set new_cells [get_cells -quiet eco13_*]
foreach corner {ss ff} {
    set report $out_dir/reports/new_logic_$corner.rpt
    report_checks -path_delay max -corner $corner -to $data_pins -group_path_count 10 -format end -digits 1 > $report
    report_checks -path_delay min -corner $corner -to $data_pins -group_path_count 10 -format end -digits 1 >> $report
    report_checks -path_delay max -corner $corner -through [get_pins -of_objects $new_cells -filter "direction == output"] \
        -group_path_count 10 -format end -digits 1 >> $report
    report_checks -path_delay min -corner $corner -through [get_pins -of_objects $new_cells -filter "direction == output"] \
        -group_path_count 10 -format end -digits 1 >> $report
    report_checks -path_delay max -corner $corner -to $data_pins -fields {fanout capacitance slew} -digits 1 >> $report
}

# Hold within half a picosecond of release 1.0's +6.8 ps at FF, and the
# pins under +8.5 ps for the next round's hold buffers
report_checks -path_delay min -corner ff -slack_max 7.3 -group_path_count 50 -format end -digits 2 \
    > $out_dir/reports/hold_near_ff.rpt
proc hold_pins {path} {
    set file [open $path a]
    foreach timing_path [find_timing_paths -path_delay min -corner ff -slack_max 8.5 -group_path_count 200 -endpoint_path_count 1] {
        puts $file [format "%s %.2f" [get_full_name [get_property $timing_path endpoint]] [get_property $timing_path slack]]
    }
    close $file
}
close [open $out_dir/reports/hold_pins.txt w]
hold_pins $out_dir/reports/hold_pins.txt

# Existing nets that gained pins: the worst slew on each at SS
set gained [open $::env(GAINED)]
set slews [open $out_dir/reports/gained_slew_ss.rpt w]
foreach line [split [read $gained] \n] {
    if {![regexp {^(\S+) \(} $line -> name]} continue
    set worst 0.0
    set where ""
    set plain [string map {\\[ [ \\] ]} $name]
    foreach pin [get_pins -quiet -of_objects [get_nets [string map {[ \\[ ] \\]} $plain]]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    if {$where eq ""} { error "ECO finish: no pins found on $name" }
    puts $slews [format "%-40s %6.1f ps at %s" $name $worst $where]
}
close $gained
close $slews

# Clock arrival at the new flops
set arrivals [open $out_dir/reports/new_clock_arrival.rpt w]
foreach corner {ss ff} {
    foreach name $registers {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
        puts $arrivals [format "%s %s: arrival %s ps" [string toupper $corner] $name [rise_latency $pin apb_clk $corner]]
    }
}
close $arrivals

# Shift mode last, since its constraints replace the functional mode's
source [file dirname [info script]]/shift_report.tcl
report_checks -path_delay min -corner ff -slack_max 7.3 -group_path_count 50 -format end -digits 2 \
    > $out_dir/reports/hold_near_ff_shift.rpt
hold_pins $out_dir/reports/hold_pins.txt
report_check_types -max_slew -max_capacitance -max_fanout -corner ss -violators -digits 1 > $out_dir/reports/electrical_shift_ss.rpt
