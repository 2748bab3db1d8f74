# Fill and final views of dwb, from the routed database
#   in the environment: STAGE_INPUT (routed .odb), SDC, STAGE_OUTPUT (folder)

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/scan_record.tcl
set out_dir $::env(STAGE_OUTPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
file mkdir $out_dir/reports

# Every gap in the rows gets a filler, so the wells and rails run through
filler_placement $fill_cells
global_connect
check_placement

write_db $out_dir/dwb.odb
write_def $out_dir/dwb.def
write_verilog $out_dir/dwb.v
write_scan_chains $out_dir/scan_chains.txt

# Timing on extracted parasitics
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
