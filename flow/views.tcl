# Hand-off views of the routed dwb at one corner
#   in the environment: STAGE_INPUT (routed .odb), SPEF, SDC (views constraints),
#   FUNC_SDC, VIEWS_CORNER (ss, tt or ff), STAGE_OUTPUT (folder), and
#   VIEWS_TIMING (timer settings of the model, may be empty)

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set out_dir $::env(STAGE_OUTPUT)
set reports $out_dir/reports
file mkdir $reports

set corner [string tolower $::env(VIEWS_CORNER)]
if {$corner ni {ss tt ff}} {
    error "VIEWS_CORNER is $corner, not one of ss, tt and ff"
}

# Libraries of this corner alone
# With a second corner loaded, a model takes the other corner's clock arrivals
# into its clock-to-output arcs. The macros have one typical view for all three.
set name [string toupper $corner]
foreach vt $vt_flavours {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_${name}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_${name}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_${name}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${name}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${name}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Routed design
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
read_spef $::env(SPEF)

# Timing model
# From release 1.2 on, gates with two inputs on one net are timed input by
# input, as sign-off times the flat block. The setting is the tool's own, so
# it stands in the file that VIEWS_TIMING names.
if {[info exists ::env(VIEWS_TIMING)] && $::env(VIEWS_TIMING) ne ""} {
    source $::env(VIEWS_TIMING)
}
write_timing_model -library_name dwb_$corner $out_dir/dwb_$corner.lib

# Port paths, to compare with the model
# The model's setup and hold arcs carry the OCV derates, but its
# clock-to-output arcs do not, so these come out 5% shorter (late) and
# longer (early) than the paths below.
proc report_ports {file} {
    report_checks -path_delay max -to [all_outputs] -group_path_count 8 -format full_clock_expanded -digits 1 > $file
    report_checks -path_delay min -to [all_outputs] -group_path_count 8 -format full_clock_expanded -digits 1 >> $file
    report_checks -path_delay max -from [all_inputs -no_clocks] -group_path_count 8 -digits 1 >> $file
    report_checks -path_delay min -from [all_inputs -no_clocks] -group_path_count 8 -digits 1 >> $file
}
report_ports $reports/ports_$corner.rpt
report_worst_slack -max -digits 1 > $reports/slack_$corner.rpt
report_worst_slack -min -digits 1 >> $reports/slack_$corner.rpt

# Bands, abstract and hand-off constraints, in the SS session only
if {$corner eq "ss"} {
    # Reserved M7 bands
    # The floorplan left them as M7 blockages over the whole height of the die.
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set m7 [[$block getTech] findLayer M7]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m7 || [$obstruction getInstance] ne "NULL"} continue
        if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
        lappend bands [list [$box xMin] [$box xMax] $obstruction]
    }
    if {![llength $bands]} {
        error "no reserved M7 band found in the database"
    }
    lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step
    set band_file [open $out_dir/m7_bands.txt w]
    puts $band_file [format "tracks %.3f %.3f %d %.3f" [expr {double($track_origin) / $dbu}] \
        [expr {double($track_step) / $dbu}] $track_count [expr {double([$m7 getWidth]) / $dbu}]]
    foreach band [lsort -integer -index 0 $bands] {
        puts $band_file [format "band %.3f %.3f" [expr {double([lindex $band 0]) / $dbu}] [expr {double([lindex $band 1]) / $dbu}]]
    }
    close $band_file
    puts "M7 bands: [llength $bands]"

    # Abstract
    # Every layer in use is blocked over the whole die first. The bands are then
    # taken out of this session's database, so that the exact shapes show any
    # M7 metal of the block inside them.
    write_abstract_lef -bloat_occupied_layers $out_dir/dwb_blocked.lef
    foreach band $bands {
        odb::dbObstruction_destroy [lindex $band 2]
    }
    write_abstract_lef -bloat_factor 0 $out_dir/dwb_shapes.lef

    # Hand-off constraints: the functional ones, port drivers included
    set functional [open $::env(FUNC_SDC)]
    foreach line [split [read $functional] "\n"] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            eval $line
        }
    }
    close $functional
    write_sdc -no_timestamp $out_dir/dwb_func.sdc
    report_ports $reports/ports_ss_driven.rpt
}
