# Database of a dwb DEF, for the stages that start from a database
#   in the environment: DEF_INPUT, DB_OUTPUT

source [file dirname [info script]]/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF_INPUT)
write_db $::env(DB_OUTPUT)
