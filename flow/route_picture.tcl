# Picture of a routed dwb layout from its DEF
#   in the environment: PICTURE_DEF, PICTURE

source [file dirname [info script]]/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# Signal and clock wiring over the cells, without the supply grid and fill
set options {}
foreach group {Nets/Power Nets/Ground} {
    lappend options -display_option [list $group false]
}
save_image -resolution 0.12 {*}$options $::env(PICTURE)
