# Floorplan of dwb
#   in the environment: STAGE_INPUT (synthesized netlist), SDC, STAGE_OUTPUT (folder)

source [file dirname [info script]]/setup.tcl
set out_dir $::env(STAGE_OUTPUT)
set block [ord::get_db_block]

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# Outline
set core_area [expr {($synthesized_cell_area + $macro_area) / $target_utilization}]
set core_width [snap [expr {sqrt($core_area * $aspect)}] 0.216]
set core_height [snap [expr {$core_area / $core_width}] 0.54]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Macros by instance name, in bank order. Flat names keep the netlist's
# escapes, as in g_bank\[5\].
proc macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![string match $pattern [$inst getName]]} continue
        set index 0
        regexp {\[(\d+)\\?\]} [$inst getName] -> index
        lappend found [list $index $inst]
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

set line_buffer [macros fakeram_256x64 *line_buffer*]
set kernel_store [macros fakeram_256x64 *kernel_store*]
set result_buffer [macros fakeram_256x64 *result_buffer*]
set accumulators [macros fakeregfile_128x64 *accumulator*]
if {[llength $line_buffer] != 8 || [llength $kernel_store] != 1 || [llength $result_buffer] != 2 || [llength $accumulators] != 4} {
    error "expected 8 line-buffer, 1 kernel, 2 result and 4 accumulator macros"
}

# Macro origins go on the M4 track grid (0.048 um), so the pins on their
# edge line up with the tracks in either orientation.
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] [snap $y 0.048]] -orientation $orientation -exact
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set bank_width 16.72
set bank_height 42.0
set accumulator_width 8.36
set accumulator_height 33.6

# Line-buffer and kernel banks: three columns east of the west strip, top
# down, mirrored so that their pins face east into the channels
set column_banks [list [lrange $line_buffer 0 2] [lrange $line_buffer 3 5] [concat [lrange $line_buffer 6 7] $kernel_store]]
for {set column 0} {$column < 3} {incr column} {
    set x [expr {$core_left + $west_strip + $column * ($bank_width + $channel)}]
    set row 0
    foreach inst [lindex $column_banks $column] {
        set y [expr {$core_top - ($row + 1) * $bank_height - $row * $stack_gap}]
        put_macro $inst $x [expr {floor($y / 0.048) * 0.048}] MY
        incr row
    }
}

# Result banks at the east edge, pins west toward the output FIFO
set lane_band_bottom [expr {$core_bottom + $south_band}]
set lane_band_middle [expr {($lane_band_bottom + $core_top) / 2}]
set result_x [expr {$core_right - $east_strip - $bank_width}]
set result_top [expr {$lane_band_middle + $bank_height + $stack_gap / 2}]
set row 0
foreach inst $result_buffer {
    put_macro $inst $result_x [expr {$result_top - ($row + 1) * $bank_height - $row * $stack_gap}] R0
    incr row
}

# Accumulator banks, two by two at the lanes' east end, pins west toward
# their lanes: bank a in column a mod 2 and row a div 2
# Their pins stand on every third M4 track, so the router changes track on
# M5 right in front of them. The west edge goes on an M5 track: a via on
# the last track before it then keeps 25 nm from the macro, over the 24 nm
# end-of-line spacing of M4, where half a pitch off it kept only 1 nm, and a
# via on the edge itself lands on the pin.
set m5_offset 0.012
set m5_pitch 0.048
set accumulator_top [expr {$lane_band_middle + $accumulator_height + $stack_gap / 2}]
set index 0
foreach inst $accumulators {
    set column [expr {$index % 2}]
    set row [expr {$index / 2}]
    set x [expr {$result_x - (2 - $column) * ($channel + $accumulator_width)}]
    set x [format %.3f [expr {$m5_offset + [snap [expr {$x - $m5_offset}] $m5_pitch]}]]
    set y [expr {$accumulator_top - ($row + 1) * $accumulator_height - $row * $stack_gap}]
    place_macro -macro_name [$inst getName] -location [list $x [snap $y 0.048]] -orientation R0 -exact
    incr index
}

# Soft blockages in the narrow gaps between macros and between a macro and
# the core edge, where a few rows would trap cells away from their logic.
# Gaps under one row hold no cells and need none.
set dbu [$block getDbUnitsPerMicron]
set narrow [expr {round($narrow_gap * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set core [$block getCoreArea]
set boxes [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] \
                [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]] \
                [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
                [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set soft_blockages 0
foreach first $boxes {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $boxes {
        lassign $second bx0 by0 bx1 by1
        # second above first, overlapping in x
        set gap [expr {$by0 - $ay1}]
        set left [expr {max($ax0, $bx0)}]
        set right [expr {min($ax1, $bx1)}]
        if {$gap >= $row_height && $gap < $narrow && $right > $left} {
            [odb::dbBlockage_create $block $left $ay1 $right $by0] setSoft
            incr soft_blockages
        }
        # second east of first, overlapping in y
        set gap [expr {$bx0 - $ax1}]
        set low [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
        if {$gap >= $row_height && $gap < $narrow && $high > $low} {
            [odb::dbBlockage_create $block $ax1 $low $bx0 $high] setSoft
            incr soft_blockages
        }
    }
}
puts "soft blockages in narrow gaps: $soft_blockages"

# Pins by edge, spread evenly over a stretch of it and over its layers
proc spread_pins {ports edge from to layers} {
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name width {descending 1}} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    expr {$descending ? [lreverse $bits] : $bits}
}

# Input stream over the whole west edge, top bits north
set west_ports [concat [bus s_axis_tdata 256] s_axis_tvalid s_axis_tready s_axis_tlast]
spread_pins [concat [lrange $west_ports 0 127] [lrange $west_ports 256 end] [lrange $west_ports 128 255]] \
    west $core_bottom $core_top $west_pin_layers

# Output stream over the whole east edge
set east_ports [concat [bus m_axis_tdata 256] m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser]
spread_pins [concat [lrange $east_ports 0 127] [lrange $east_ports 256 end] [lrange $east_ports 128 255]] \
    east $core_bottom $core_top $east_pin_layers

# Registers, clocks, resets and test along the south edge under the lanes,
# with the clocks in the middle
set south_ports [concat [bus apb_paddr 12 0] apb_psel apb_penable apb_pwrite [bus apb_pwdata 32 0] \
    [bus apb_prdata 32 0] apb_pready apb_pslverr irq presetn pclk clk rst_n test_mode scan_en \
    [bus scan_in 16 0] [bus scan_out 16 0]]
set south_from [expr {$core_left + $west_strip}]
spread_pins $south_ports south $south_from [expr {$core_right - ($south_from - $core_left)}] $south_pin_layers

# Taps and the rows around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $row_halo -halo_width_y $row_halo_vertical

# Power grid
source [file dirname [info script]]/pdn.tcl

# Reserved M7 tracks
# Every band covers exactly its tracks' wires, midway between two pairs of
# M7 supply straps, over the whole height of the die.
set m7 [[$block getTech] findLayer M7]
set track_pitch [$m7 getPitch]
set period [expr {$m7_period_tracks * $track_pitch}]
set band [expr {$m7_reserved_tracks * $track_pitch}]
set strap_pair_middle [expr {round(($core_margin + $m7_strap_offset) * $dbu) + $m7_strap_width * $dbu + $m7_strap_spacing * $dbu / 2}]
set first [expr {(round($strap_pair_middle + $period / 2.0 - $band / 2.0) / $track_pitch) * $track_pitch}]
set first [expr {$first % $period}]
set die [$block getDieArea]
set reserved 0
for {set x $first} {$x < [$die xMax]} {set x [expr {$x + $period}]} {
    odb::dbObstruction_create $block $m7 $x [$die yMin] [expr {min($x + $band, [$die xMax])}] [$die yMax]
    incr reserved [expr {(min($x + $band, [$die xMax]) - $x) / $track_pitch}]
}
puts [format "M7 reserved for the top: %d of %d tracks" $reserved [expr {[$die xMax] / $track_pitch}]]

# M4 over the register-file macros
# Their LEF leaves M4 open in a strip 76 nm wide between the pin column and
# the obstruction, where the macro's own supply rails start, and the router
# then reaches the pins by vias in that strip, against the rails. Covered on
# M4 as a whole, as the single-port macro's LEF covers itself, they are
# reached from the west only.
set m4 [[$block getTech] findLayer M4]
foreach inst $accumulators {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Scan flops
source [file dirname [info script]]/scan_swap.tcl
global_connect

report_design_area
write_db $out_dir/dwb.odb
write_def $out_dir/dwb.def
