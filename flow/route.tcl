# Detailed route of dwb, from the global route's database
#   in the environment: STAGE_INPUT (.odb with global routes), SDC, STAGE_OUTPUT (folder)

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/parasitics.tcl
set out_dir $::env(STAGE_OUTPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
file mkdir $out_dir/reports

set_routing_layers -signal $signal_layers
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $out_dir/reports/route_drc.rpt -verbose 1

# ASAP7 has no antenna rules, so the check is expected to find nothing
check_antennas -report_file $out_dir/reports/antenna.rpt

write_db $out_dir/dwb.odb
write_def $out_dir/dwb.def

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
