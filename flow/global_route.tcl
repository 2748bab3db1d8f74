# Global route of dwb, from the clock tree's database
#   in the environment: STAGE_INPUT (.odb after the clock trees), SDC, STAGE_OUTPUT (folder)
# The M7 tracks of the NPU top are routing blockages from the floorplan.

source [file dirname [info script]]/setup.tcl
set out_dir $::env(STAGE_OUTPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
file mkdir $out_dir/reports

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/reports/congestion.rpt -verbose

# Timing on the global routes, repaired incrementally
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing

write_db $out_dir/dwb.odb
write_def $out_dir/dwb.def
write_guides $out_dir/dwb.guide

source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clock_report.tcl
report_worst_slack -min -digits 1 > $out_dir/reports/hold.rpt
report_tns -min -digits 1 >> $out_dir/reports/hold.rpt
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -format end -digits 1 >> $out_dir/reports/hold.rpt
}

# Shift mode last, since its constraints replace the layout's
source [file dirname [info script]]/shift_report.tcl
