# Checks of a routed dwb layout by laypnr's own commands: opens, dead ends
# and loops by metal alone, and the router's rule check without routing.
#   in the caller: out_dir, signal_layers; sets wiring_faults and drc_count

set wiring_faults [check_wiring -verbose]
detailed_route -check_only -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $out_dir/reports/check_drc.rpt -verbose 1
set drc_count 0
if {[file exists $out_dir/reports/check_drc.rpt]} {
    set file [open $out_dir/reports/check_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $file]]
    close $file
}
