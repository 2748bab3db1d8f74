# Metal-only ECO of dwb: checks, views and reports of the spliced layout
#   in the environment: STAGE_INPUT (.odb of the spliced DEF), SDC,
#   SHIFT_SDC, STAGE_OUTPUT, ECO_PATCH

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/scan_record.tcl
set out_dir $::env(STAGE_OUTPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Placement and wiring
# The router's own checks of opens and rule faults come from the file that
# ROUTE_CHECKS names; it sets wiring_faults and drc_count.
check_placement
source $::env(ROUTE_CHECKS)
puts "ECO finish: $wiring_faults wiring faults, $drc_count routing rule violations"
if {$wiring_faults > 0 || $drc_count > 0} {
    error "ECO finish: the spliced layout has $wiring_faults wiring faults and $drc_count rule violations"
}

# The DEF does not carry dont_touch, which keeps repair off the spare cells
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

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
    report_checks -path_delay min -corner $corner -group_path_count 20 -sort_by_slack -format end -digits 1 >> $out_dir/reports/hold.rpt
}

# Paths through the patch
# The patch names every pin that it wires, so its registers and spare
# cells are found there.
set patch_cells {}
set beside {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] \n] {
    if {[regexp {^metal_connect \{([^\}]+)\} (\S+)} $line -> name pin]} {
        lappend patch_cells $name
    }
    if {[regexp {^# beside \{([^\}]+)\} \{([^\}]+)\}} $line -> spare register]} {
        lappend beside $register
    }
}
close $file
set patch_cells [lsort -unique $patch_cells]

proc sta_cell {name} {
    set plain [string map {\\[ [ \\] ]} $name]
    return [get_cells [string map {[ \\[ ] \\]} $plain]]
}
set registers {}
set spare_gates {}
foreach name $patch_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend registers [sta_cell [$inst getName]]
    } else {
        lappend spare_gates [sta_cell [$inst getName]]
    }
}
set data_pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
set scan_pins [get_pins -of_objects $registers -filter "lib_pin_name == SI"]
foreach corner {ss ff} {
    set report $out_dir/reports/patch_$corner.rpt
    report_checks -path_delay max -corner $corner -through [get_pins -of_objects $spare_gates] -group_path_count 10 \
        -format end -digits 1 > $report
    report_checks -path_delay min -corner $corner -through [get_pins -of_objects $spare_gates] -group_path_count 10 \
        -format end -digits 1 >> $report
    report_checks -path_delay min -corner $corner -to $scan_pins -group_path_count 20 -format end -digits 1 >> $report
    report_checks -path_delay max -corner $corner -to $data_pins -group_path_count 20 -format end -digits 1 >> $report
    report_checks -path_delay min -corner $corner -to $data_pins -group_path_count 20 -format end -digits 1 >> $report
}

# Clock arrival at the patch's registers
set arrivals [open $out_dir/reports/patch_clock.rpt w]
foreach corner {ss ff} {
    foreach register [concat $registers [lmap name $beside {sta_cell $name}]] {
        set pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
        set latency [rise_latency $pin apb_clk $corner]
        if {$latency eq ""} { set latency [rise_latency $pin core_clk $corner] }
        set net [[[$block findInst [get_full_name $register]] findITerm CLK] getNet]
        puts $arrivals [format "%s %s: clock %s (%d loads), arrival %s ps" [string toupper $corner] \
            [get_full_name $register] [$net getName] [expr {[llength [$net getITerms]] - 1}] $latency]
    }
}
close $arrivals

# Shift mode last, since its constraints replace the layout's
source [file dirname [info script]]/shift_report.tcl
