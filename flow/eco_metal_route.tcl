# Routing of the changed nets of a metal-only ECO, in a scratch session
#   in the environment: STAGE_OUTPUT (with patched.def and
#   reports/changed_nets.txt), THREADS
#
# The router may move wires that it did not route to make way for new ones.
# Here every other net is made a supply-like net whose shapes are fixed, so
# only the changed nets get wires, and those are spliced into the patched
# DEF afterwards. The session reads the DEF, since the layers and rules are
# all that it needs.

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set out_dir $::env(STAGE_OUTPUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $out_dir/patched.def
set block [ord::get_db_block]

# Changed nets
set changed [dict create]
set file [open $out_dir/reports/changed_nets.txt]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO route: no net $name" }
    if {[$net getWire] ne "NULL"} { error "ECO route: $name still has wires" }
    dict set changed $name $net
}
close $file

# Clock wires kept clear
# A new wire on the track beside a clock wire adds its coupling to the
# clock. The first routing of release 1.2 ran two new nets beside core clock
# trunks on M6 for up to 18 um, which made a group of west input registers
# 2.5 ps later and their skew 20.2 ps. Here each clock wire on M4 and above
# is widened by a track on each side, in this session only. Blockages did
# not serve: the router kept repairing their overlaps with existing wires
# and left a real fault. The widened wires' overlaps with their neighbours
# show in the router's final count (about 92,000), which the stage's own
# check of the spliced layout does not see. M1 to M3 stay open for pin
# access.
proc keep_clear {special_wire layer box} {
    set pitch [$layer getPitch]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbSBox_create $special_wire $layer [$box xMin] [expr {[$box yMin] - $pitch}] [$box xMax] [expr {[$box yMax] + $pitch}] NONE
    } else {
        odb::dbSBox_create $special_wire $layer [expr {[$box xMin] - $pitch}] [$box yMin] [expr {[$box xMax] + $pitch}] [$box yMax] NONE
    }
}

# Every other net fixed, shape by shape
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set fixed_nets 0
set fixed_shapes 0
set clock_keepouts 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    $net setSpecial
    if {$wire eq "NULL"} continue
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set via_box [$via getBBox]
            odb::dbSBox_create $special_wire $via [expr {[$box xMin] - [$via_box xMin]}] \
                [expr {[$box yMin] - [$via_box yMin]}] NONE
        } else {
            set layer [$shape getTechLayer]
            odb::dbSBox_create $special_wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            if {$clock && [$layer getRoutingLevel] >= 4} {
                keep_clear $special_wire $layer $box
                incr clock_keepouts
            }
        }
        incr fixed_shapes
    }
    odb::dbWire_destroy $wire
    incr fixed_nets
}
puts "ECO route: $fixed_nets nets fixed with $fixed_shapes shapes, $clock_keepouts clock wires kept clear, [dict size $changed] nets to route"

# Route
# Spare cells have drive 1 and the islands lie 20 to 50 um from the logic
# that they join. Global routing keeps most of M2 and M3 back, so the new
# wires run on M4 and above, where the wider pitch of M6 and M7 gives less
# capacitance a micron, and the lower layers serve the pins.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment M2 0.9
set_global_routing_layer_adjustment M3 0.9
global_route -congestion_report_file $out_dir/reports/congestion.rpt -verbose
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $out_dir/reports/route_drc.rpt -verbose 1

# Only the changed nets are regular nets here
write_def $out_dir/routed_nets.def
