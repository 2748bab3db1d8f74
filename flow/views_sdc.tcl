# Hand-off constraints of one dwb mode, as the routed design evaluates them at SS
#   in the environment: STAGE_INPUT (routed .odb), SPEF, SDC (mode constraints), HANDOFF_SDC

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# Libraries at SS, as for the functional constraints of views.tcl
foreach vt $vt_flavours {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Routed design, read in the same order as in views.tcl, so that both modes
# take their reference pins from the same timing
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
read_spef $::env(SPEF)

# Plain SDC, with the reference pins resolved
write_sdc -no_timestamp $::env(HANDOFF_SDC)
