# First ECO of dwb on the final database: the last setup and hold misses
#   in the environment: STAGE_INPUT (final .odb), SDC, STAGE_OUTPUT (folder)

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/scan_record.tcl
set out_dir $::env(STAGE_OUTPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
file mkdir $out_dir/reports
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
remove_fillers

# Timing before the repair
routed_parasitics $out_dir
report_worst_slack -max -digits 1 > $out_dir/reports/before.rpt
report_tns -max -digits 1 >> $out_dir/reports/before.rpt
report_worst_slack -min -digits 1 >> $out_dir/reports/before.rpt
report_tns -min -digits 1 >> $out_dir/reports/before.rpt

# Cells and net sizes before the edit, to find the nets that it touches
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set net_pins [dict create]
foreach net [$block getNets] {
    dict set net_pins [$net getName] [llength [$net getITerms]]
}

# Only the ends that miss are repaired, so the rest of the routing stays.
# A repair with nothing to mend still resizes cells, so it runs only where
# some end misses.
global_route -start_incremental
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0
}
if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 0
}
detailed_placement
check_placement

# Wires of every net whose pins were added, removed, moved or resized go,
# and the incremental route builds them again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $out_dir/reports/route_drc.rpt -verbose 1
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

# Shift mode last, since its constraints replace the layout's
source [file dirname [info script]]/shift_report.tcl
