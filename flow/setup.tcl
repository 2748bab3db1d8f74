# Libraries, corners and design of one dwb layout stage
#   in the environment: STAGE_INPUT (netlist or .odb), SDC

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# Timing views at SS and FF
# The macros have one typical view, which serves both corners under a 10%
# derate. It is read last, since its units are ns and pF.
define_corners ss ff
foreach corner {ss ff} {
    set name [string toupper $corner]
    foreach vt $vt_flavours {
        set tag [dict get {L LVT R RVT SL SLVT} $vt]
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${tag}_${name}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${tag}_${name}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${tag}_${name}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${name}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}_${name}_nldm_220123.lib
    }
}
foreach corner {ss ff} {
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# Design
set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_verilog $stage_input
    link_design dwb
}
read_sdc $::env(SDC)

# Cells kept out of repair
# The same weak cells and flops as in synthesis. Scan flops and clock gates
# come only from the scan swap and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG* DFF*_ASAP7_75t_SL}

# Wire parasitics
# The platform's clock wire value (51 ohm/um) is far above that of M5 (19),
# where the tree will run. M8 and M9 carry only the grid, but the grid
# analysis needs their resistance.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
