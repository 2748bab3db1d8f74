# Timing of dwb in scan shift mode, by the sign-off constraints of that mode
#   in the caller: out_dir; in the environment: SHIFT_SDC
# They are read over the layout's own, which are not restored, so this
# report comes last in a stage.

read_sdc $::env(SHIFT_SDC)
set reports $out_dir/reports
file mkdir $reports

set shift_report [open $reports/shift.rpt w]
foreach corner {ss ff} {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
        puts $shift_report [format "%s %s: worst slack %.1f ps at %s" [string toupper $corner] $check \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
close $shift_report
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -format end -digits 1 >> $reports/shift.rpt
}
