# Synthesis of dwb with gatesyn, at the slow corner
#   gatesyn tools/synth.tcl OUT_DIR LANES THREADS SDC FILES..

lassign $argv out_dir lanes threads sdc
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# Libraries: three Vt flavours at SS, then the macros, whose Liberty is in ns
foreach vt {L R SL} {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
source $platform/setRC.tcl

# Cells kept out
# Weak xp cells crowd the pins of a 7.5-track row, as in the platform's own list.
# Every flop must have a scan twin for the swap after the floorplan, so the Q
# flops of drive 4, the asynchronous one and latches go. The scan flops come
# in by that swap only. Flops leak all the time, so they take LVT or RVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* DFF*_ASAP7_75t_SL}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Reset synchronizers keep their ports, so that the test-mode bypass stays
# one cell at the border and test_mode = 0 cuts the raw reset off the logic.
# Merged into the reset gates of the registers, the raw reset would reach
# every register in the crossing and timing checks.
set_keep_hierarchy -ports dwb_reset_sync

read_rtl -top dwb -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also those held open
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

# The reset synchronizers' bypass select, as instantiated
set_dont_touch [get_cells -hierarchical *u_bypass_*]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/dwb.v

# SLVT share against the leakage budget of a quarter of the instances
set usage [open $out_dir/cells.rpt]
set total 0
set slvt 0
foreach line [split [read $usage] \n] {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(\w+)$} $line -> count vt]} {
        incr total $count
        if {$vt eq "SL"} { incr slvt $count }
    }
}
close $usage
set share [expr {100.0 * $slvt / $total}]
set summary [open $out_dir/vt_share.rpt w]
puts $summary [format "standard cells %d, SLVT %d (%.1f%%)" $total $slvt $share]
close $summary
if {$share >= 25.0} {
    error [format "SLVT share %.1f%% is over the leakage budget of 25%%" $share]
}
