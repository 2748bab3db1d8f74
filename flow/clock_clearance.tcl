# Free track beside clock wires after a base-layer ECO
#   in the environment: STAGE_INPUT (.odb), CHANGED (files listing the nets
#   that the ECO routed, one name a line), REPORT
#
# A run of a changed net on the track next to a clock wire, longer than two
# tracks, fails the check on M4 to M7. Shorter runs are listed only, since
# the route leaves pieces of free track that short open, and so are runs on
# M3, which stays open around the changed nets' pins.

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {2 * $dbu}]
set checked_layers {M3 M4 M5 M6 M7}

# A clock net by type, or by a clock pin on it: the leaves that release
# 1.1's ECO made are typed as signals
proc clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Changed nets
set changed [dict create]
foreach path $::env(CHANGED) {
    set file [open $path]
    foreach name [split [string trim [read $file]] \n] {
        if {$name eq ""} continue
        if {[$block findNet $name] eq "NULL"} { error "clock clearance: no net $name" }
        dict set changed $name 1
    }
    close $file
}
if {![dict size $changed]} { error "clock clearance: no changed nets given" }

# Wire shapes of the changed nets, by grid square
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set changed_shapes {}
set changed_grid [dict create]
dict for {name _} $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $checked_layers} continue
        set box [$shape getBox]
        set index [llength $changed_shapes]
        lappend changed_shapes [list $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set reach [[$tech findLayer $layer] getPitch]
        for {set gx [expr {([$box xMin] - $reach) / $grid}]} {$gx <= ([$box xMax] + $reach) / $grid} {incr gx} {
            for {set gy [expr {([$box yMin] - $reach) / $grid}]} {$gy <= ([$box yMax] + $reach) / $grid} {incr gy} {
                dict lappend changed_grid $layer,$gx,$gy $index
            }
        }
    }
}

# Clock wires of the held nets against them
set runs {}
set failing 0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || ![clock_net $net]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $checked_layers} continue
        set pitch [[$tech findLayer $layer] getPitch]
        set box [$shape getBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        set seen [dict create]
        for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
            for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
                if {![dict exists $changed_grid $layer,$gx,$gy]} continue
                foreach index [dict get $changed_grid $layer,$gx,$gy] {
                    if {[dict exists $seen $index]} continue
                    dict set seen $index 1
                    lassign [lindex $changed_shapes $index] name - cx0 cy0 cx1 cy1
                    set overlap_x [expr {min($x1, $cx1) - max($x0, $cx0)}]
                    set overlap_y [expr {min($y1, $cy1) - max($y0, $cy0)}]
                    set run 0
                    if {$overlap_x > 0 && $overlap_y < 0 && -$overlap_y < $pitch} { set run $overlap_x }
                    if {$overlap_y > 0 && $overlap_x < 0 && -$overlap_x < $pitch} { set run $overlap_y }
                    if {$run <= 0} continue
                    set long [expr {$run > 2 * $pitch && $layer ne "M3"}]
                    incr failing $long
                    lappend runs [list $layer [expr {double($run) / $dbu}] [$net getName] $name \
                        [expr {double(max($x0, $cx0)) / $dbu}] [expr {double(max($y0, $cy0)) / $dbu}] $long]
                }
            }
        }
    }
}

# Report
set file [open $::env(REPORT) w]
puts $file "Changed nets on the track next to a clock wire, M3 to M7"
puts $file "[dict size $changed] changed nets, [llength $runs] runs, $failing longer than two tracks on M4 to M7"
puts $file [format "%-5s %8s  %-8s %-32s %-32s %s" layer um "at" clock "changed net" ""]
foreach run [lsort -real -decreasing -index 1 $runs] {
    lassign $run layer length clock name x y long
    puts $file [format "%-5s %8.3f  %-8s %-32s %-32s %s" $layer $length [format "%.2f,%.2f" $x $y] $clock $name \
        [expr {$long ? "FAIL" : ""}]]
}
close $file
puts "clock clearance: [llength $runs] runs beside clock wires, $failing longer than two tracks on M4 to M7"
if {$failing} { error "clock clearance: $failing runs of changed nets longer than two tracks beside clock wires on M4 to M7" }
