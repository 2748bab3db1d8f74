# Spare-cell islands over the core, legalized around the locked start cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Start cells locked
set start_cells {}
foreach inst [$block getInsts] {
    lappend start_cells [list $inst [$inst getLocation] [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}

# Island grid
set spare_columns 5
set spare_rows 3
set core [$block getCoreArea]
set column_pitch [expr {[$core dx] / double($spare_columns)}]
set row_pitch [expr {[$core dy] / double($spare_rows)}]

# Island contents
# The kit has no two-input mux cell. AO22x1 with one of the island's
# inverters on its select does the same job at drive 1.
# After each master comes one entry per cell, the tie (0 or 1) that holds
# all of that cell's inputs. A single tie would drive 34 inputs, over the
# fanout limit of 32, and dont_touch keeps repair from splitting its net.
set spare_kinds {
    flop SDFHx1_ASAP7_75t_R {0 0}
    nand NAND2x1_ASAP7_75t_R {0 0 0 0}
    nor NOR2x1_ASAP7_75t_R {1 1 1 1}
    inv INVx1_ASAP7_75t_R {1 1 1 1}
    mux AO22x1_ASAP7_75t_R {1}
    buf BUFx2_ASAP7_75t_R {0 1}
}
set tie_master TIELOx1_ASAP7_75t_R
set tie_count 2
set max_tie_loads 17

proc add_spare {block master_name name net x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no cell $master_name in the libraries" }
    set inst [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Islands at their grid points
set islands {}
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set row 0} {$row < $spare_rows} {incr row} {
        set name spare_${column}_${row}
        set x [expr {round([$core xMin] + ($column + 0.5) * $column_pitch)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $row_pitch)}]
        set nets {}
        set cells {}
        for {set index 0} {$index < $tie_count} {incr index} {
            set net [odb::dbNet_create $block ${name}_low$index]
            set tie [add_spare $block $tie_master ${name}_tie$index $net $x $y]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            lappend nets $net
            lappend cells $tie
        }
        foreach {kind master ties} $spare_kinds {
            set index 0
            foreach tie_index $ties {
                lappend cells [add_spare $block $master ${name}_$kind$index [lindex $nets $tie_index] $x $y]
                incr index
            }
        }

        # Tie fanout
        foreach net $nets {
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {$loads > $max_tie_loads} {
                error "spares: [$net getName] has $loads loads, over $max_tie_loads"
            }
        }
        lappend islands [list $name $x $y $cells]
    }
}

# Spares and their tie nets kept from repair
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*_low*]

# Legalize
# Points on a macro or its halo start there all the same, and the
# legalizer takes their cells to the nearest free rows.
detailed_placement

# Start cells unmoved, old status back
set moved {}
foreach entry $start_cells {
    lassign $entry inst location status
    if {[$inst getLocation] ne $location} { lappend moved [$inst getName] }
    $inst setPlacementStatus $status
}
if {[llength $moved] > 0} {
    error "spares: [llength $moved] start cells moved, among them [lrange $moved 0 4]"
}

# Supplies
global_connect
foreach island $islands {
    foreach inst [lindex $island 3] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
}

# Summary
set spare_count 0
set farthest 0.0
foreach island $islands {
    lassign $island name x y cells
    set sum_x 0.0
    set sum_y 0.0
    set island_farthest 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set sum_x [expr {$sum_x + $center_x}]
        set sum_y [expr {$sum_y + $center_y}]
        set distance [expr {hypot($center_x - $x, $center_y - $y) / $dbu}]
        set island_farthest [expr {max($island_farthest, $distance)}]
    }
    set count [llength $cells]
    incr spare_count $count
    set farthest [expr {max($farthest, $island_farthest)}]
    puts [format "%s: %d cells, centroid (%.2f, %.2f) um, grid point (%.2f, %.2f) um, farthest cell %.2f um from it" \
        $name $count [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $island_farthest]
}
puts [format "spares: %d islands, %d cells, %d start cells checked unmoved, farthest spare %.2f um from its grid point" \
    [llength $islands] $spare_count [llength $start_cells] $farthest]
