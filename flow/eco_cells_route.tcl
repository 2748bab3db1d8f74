# Routing of the changed nets of the base-layer ECO, in a scratch session
#   in the environment: STAGE_OUTPUT (with patched.def and
#   reports/changed_nets.txt), TIGHT_NETS, THREADS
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

# Area of the change: the pins of every changed net, with a margin
set dbu [$block getDbUnitsPerMicron]
set grid [expr {2 * $dbu}]
set margin [expr {2 * $dbu}]
set window [dict create]
dict for {name net} $changed {
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    if {![llength $boxes]} continue
    set x0 [[lindex $boxes 0] xMin]; set y0 [[lindex $boxes 0] yMin]
    set x1 [[lindex $boxes 0] xMax]; set y1 [[lindex $boxes 0] yMax]
    foreach box $boxes {
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    for {set gx [expr {($x0 - $margin) / $grid}]} {$gx <= ($x1 + $margin) / $grid} {incr gx} {
        for {set gy [expr {($y0 - $margin) / $grid}]} {$gy <= ($y1 + $margin) / $grid} {incr gy} {
            dict set window $gx,$gy 1
        }
    }
}

# Shapes on M3 and above inside that area, by grid square
set clear_layers {M3 M4 M5 M6 M7}
set nearby {}
set nearby_grid [dict create]
proc note_shape {layer x0 y0 x1 y1 kept} {
    global grid window nearby nearby_grid
    set squares {}
    for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
        for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
            if {[dict exists $window $gx,$gy]} { lappend squares $gx,$gy }
        }
    }
    if {![llength $squares]} return
    set index [llength $nearby]
    lappend nearby [list $layer $x0 $y0 $x1 $y1 $kept]
    foreach square $squares { dict lappend nearby_grid $layer,$square $index }
}

# A clock net by type, or by a clock pin on it: the leaves that release
# 1.1's ECO made are typed as signals
proc clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Nets that were near the slew limit before the change
set tight [dict create]
set file [open $::env(TIGHT_NETS)]
foreach name [split [string trim [read $file]] \n] { if {$name ne ""} { dict set tight $name 1 } }
close $file

# Every other net fixed, shape by shape
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set fixed_nets 0
set fixed_shapes 0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} continue
    if {[$net isSpecial]} {
        foreach special_wire [$net getSWires] {
            foreach box [$special_wire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                foreach layer $layers {
                    if {$layer in $clear_layers} { note_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0 }
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    set kept [expr {[clock_net $net] || [dict exists $tight [$net getName]]}]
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
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                if {[$layer getName] in $clear_layers} {
                    note_shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
                }
            }
        } else {
            set layer [$shape getTechLayer]
            odb::dbSBox_create $special_wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            if {[$layer getName] in $clear_layers} {
                note_shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kept
            }
        }
        incr fixed_shapes
    }
    odb::dbWire_destroy $wire
    incr fixed_nets
}

# The pins of changed nets keep two M3 tracks on each side open for
# access. With none, round one left two more shorts on M2 between changed
# nets, which extraction refuses; with 0.3 um, 219 pieces of changed nets
# ran beside clock wires on M3, and with 0.08 um, 93, for the same three
# faults.
set access [expr {$dbu * 8 / 100}]
dict for {name net} $changed {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        foreach layer {M3} {
            note_shape $layer [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
                [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}] 0
        }
    }
}

# Blockages, and cells with pins or obstructions above M1 as whole boxes
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in $clear_layers} { note_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0 }
}
set master_layers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $master_layers $master_name]} {
        set layers {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
            }
        }
        foreach box [$master getObstructions] { lappend layers [[$box getTechLayer] getName] }
        set kept {}
        foreach layer [lsort -unique $layers] { if {$layer in $clear_layers} { lappend kept $layer } }
        dict set master_layers $master_name $kept
    }
    set box [$inst getBBox]
    foreach layer [dict get $master_layers $master_name] {
        note_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
    }
}

# Clock wires and tight nets kept clear
# The track on each side of a held clock wire, or of a net near the slew
# limit before the change, is taken, wherever no held shape lies on it, by
# a wire of a net without pins that exists in this session only. A spacing
# rule on the changed nets did not do this, since the router applied it
# between changed nets only: the first release run had changed nets on the
# track next to clock wires in 273 runs over two tracks long on M4 to M7,
# and beside a leaf with 1 ps of clock slew in hand.
# Obstructions took the wide-metal spacing and left some 12,000 faults.
# The keep-out wires break spacing rules against held wires here and
# there; the router counts those faults but they never reach the layout.
# Pieces under two tracks long are left open. Beside the tight nets the
# free track keeps new coupling off wires whose drivers cannot be resized:
# without it three such pins reached 201.8 ps at SS in sign-off.
set keepout [odb::dbNet_create $block eco_clock_keepout]
$keepout setSpecial
set keepout_wire [odb::dbSWire_create $keepout ROUTED]
set strips 0
set strip_length 0
foreach item $nearby {
    lassign $item layer_name x0 y0 x1 y1 kept
    if {!$kept} continue
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [$layer getWidth]
    set spacing [$layer getSpacing]
    set shortest [expr {2 * [$layer getPitch]}]
    if {$x1 - $x0 > $y1 - $y0} {
        set sides [list [list $x0 [expr {$y1 + $spacing}] $x1 [expr {$y1 + $spacing + $width}]] \
            [list $x0 [expr {$y0 - $spacing - $width}] $x1 [expr {$y0 - $spacing}]]]
        set along x
    } elseif {$y1 - $y0 > $x1 - $x0} {
        set sides [list [list [expr {$x1 + $spacing}] $y0 [expr {$x1 + $spacing + $width}] $y1] \
            [list [expr {$x0 - $spacing - $width}] $y0 [expr {$x0 - $spacing}] $y1]]
        set along y
    } else {
        continue
    }
    foreach side $sides {
        lassign $side sx0 sy0 sx1 sy1
        set open [list [list [expr {$along eq "x" ? $sx0 : $sy0}] [expr {$along eq "x" ? $sx1 : $sy1}]]]
        set seen [dict create]
        for {set gx [expr {$sx0 / $grid}]} {$gx <= $sx1 / $grid} {incr gx} {
            for {set gy [expr {$sy0 / $grid}]} {$gy <= $sy1 / $grid} {incr gy} {
                # Outside the area the held shapes are not known
                if {![dict exists $window $gx,$gy]} {
                    set cuts [list [list [expr {$gx * $grid}] [expr {$gy * $grid}] [expr {($gx + 1) * $grid}] [expr {($gy + 1) * $grid}]]]
                } else {
                    set cuts {}
                }
                if {[dict exists $nearby_grid $layer_name,$gx,$gy]} {
                    foreach index [dict get $nearby_grid $layer_name,$gx,$gy] {
                        if {[dict exists $seen $index]} continue
                        dict set seen $index 1
                        lassign [lindex $nearby $index] - ox0 oy0 ox1 oy1
                        lappend cuts [list $ox0 $oy0 $ox1 $oy1]
                    }
                }
                foreach cut_box $cuts {
                    lassign $cut_box ox0 oy0 ox1 oy1
                    if {$ox0 >= $sx1 || $ox1 <= $sx0 || $oy0 >= $sy1 || $oy1 <= $sy0} continue
                    if {$along eq "x"} { set cut [list $ox0 $ox1] } else { set cut [list $oy0 $oy1] }
                    set remaining {}
                    foreach piece $open {
                        lassign $piece low high
                        if {[lindex $cut 0] > $low} { lappend remaining [list $low [expr {min($high, [lindex $cut 0])}]] }
                        if {[lindex $cut 1] < $high} { lappend remaining [list [expr {max($low, [lindex $cut 1])}] $high] }
                    }
                    set open {}
                    foreach piece $remaining { if {[lindex $piece 1] > [lindex $piece 0]} { lappend open $piece } }
                }
            }
        }
        foreach piece $open {
            lassign $piece low high
            if {$high - $low < $shortest} continue
            if {$along eq "x"} {
                odb::dbSBox_create $keepout_wire $layer $low $sy0 $high $sy1 NONE
            } else {
                odb::dbSBox_create $keepout_wire $layer $sx0 $low $sx1 $high NONE
            }
            incr strips
            incr strip_length [expr {$high - $low}]
        }
    }
}
puts "ECO route: $fixed_nets nets fixed with $fixed_shapes shapes, [dict size $changed] nets to route,\
    $strips free tracks beside clock wires and [dict size $tight] tight nets blocked ([format %.1f [expr {double($strip_length) / $dbu}]] um)"

# Route
# With most of M2 and M3 held back, as for release 1.2's long links, a net
# of ten local loads that lost two came back as a detour at 260 ps, so the
# flow's own adjustments stand here.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router's own count takes in faults between the keep-out wires and
# held wires, which do not reach the layout, so the faults on changed nets
# are counted here.
proc changed_faults {path changed} {
    set file [open $path]
    set text [read $file]
    close $file
    set count 0
    foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        foreach word [regexp -all -inline {net:\S+} $entry] {
            if {[dict exists $changed [string range $word 4 end]]} {
                incr count
                break
            }
        }
    }
    return $count
}

if {[dict size $changed]} {
    global_route -congestion_report_file $out_dir/reports/congestion.rpt -verbose
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
        -output_drc $out_dir/reports/route_drc.rpt -verbose 1
    puts "ECO route: [changed_faults $out_dir/reports/route_drc.rpt $changed] faults on changed nets"
}

odb::dbNet_destroy $keepout
write_def $out_dir/routed_nets.def
