# Routing of the changed nets of the base-layer ECO, in a scratch session
#   in the environment: STAGE_OUTPUT (with patched.def and
#   reports/changed_nets.txt), THREADS
#
# The router may move wires that it did not route to make way for new ones,
# so every other net is made a supply-like net whose shapes are fixed, and
# the changed nets' wiring is spliced into the patched DEF afterwards.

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

# Every other net fixed, shape by shape
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set fixed_nets 0
set fixed_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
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
            odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr fixed_shapes
    }
    odb::dbWire_destroy $wire
    incr fixed_nets
}

# Clock wires kept clear
# Release 1.2 widened every fixed clock wire on M4 and above by a track for
# this, and the router then spent its rounds on some 92,000 overlaps of
# those shapes with their neighbours; in this denser change it left real
# faults on M2 beside them. Here the changed signal nets take double
# spacing on M4 and above instead, which keeps the same free track beside
# every clock wire there. Double spacing on M2 and M3 as well lengthened
# the new nets in the APB corner, and 23 pins rose to 254 ps at SS. A
# changed clock net has the tree's own rule already.
create_ndr -name ECO_CLEAR -spacing {M1:M3 *1 M4:M9 *2}
set spaced 0
dict for {name net} $changed {
    if {[$net getSigType] eq "CLOCK"} continue
    assign_ndr -ndr ECO_CLEAR -net $name
    incr spaced
}
puts "ECO route: $fixed_nets nets fixed with $fixed_shapes shapes, [dict size $changed] nets to route, $spaced of them with double spacing on M4 and above"

# Route
# With most of M2 and M3 held back, as for release 1.2's long links, a net
# of ten local loads that lost two came back as a detour at 260 ps, so the
# flow's own adjustments stand here.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[dict size $changed]} {
    global_route -congestion_report_file $out_dir/reports/congestion.rpt -verbose
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
        -output_drc $out_dir/reports/route_drc.rpt -verbose 1
}

# Only the changed nets are regular nets here. The spacing rule is this
# session's alone, so it is taken off before the nets are spliced.
dict for {name net} $changed {
    if {[$net getSigType] ne "CLOCK"} { $net setNonDefaultRule NULL }
}
write_def $out_dir/routed_nets.def
set file [open $out_dir/routed_nets.def]
set text [string map {"TAPERRULE ECO_CLEAR " ""} [read $file]]
close $file
set file [open $out_dir/routed_nets.def w]
puts -nonewline $file $text
close $file
