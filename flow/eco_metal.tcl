# Metal-only ECO of dwb on release 1.1's database: the connections
#   in the environment: STAGE_INPUT (release 1.1 .odb), SDC, STAGE_OUTPUT,
#   ECO_PATCH (connections from scripts/eco_spare_map.py)

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/parasitics.tcl
set out_dir $::env(STAGE_OUTPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
file mkdir $out_dir/reports
set block [ord::get_db_block]

# Timing before the change
routed_parasitics $out_dir
report_worst_slack -max -digits 1 > $out_dir/reports/before.rpt
report_tns -max -digits 1 >> $out_dir/reports/before.rpt
report_worst_slack -min -digits 1 >> $out_dir/reports/before.rpt
report_tns -min -digits 1 >> $out_dir/reports/before.rpt
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -sort_by_slack -format end -digits 1 >> $out_dir/reports/before.rpt
}

# Start: cells, masters and places
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Connections of the patch
# Spare cells and their tie nets are dont_touch, which the database enforces
# on every edit, so each one is freed for its own edits and held again
# after. Every net that loses or gains a pin is listed for routing.
set changed [dict create]
set released {}

proc find_escaped {kind name} {
    global block
    set found [$block find$kind $name]
    if {$found eq "NULL"} {
        set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $found
}

proc metal_connect {inst_name pin_name net_name} {
    global block changed released
    set inst [find_escaped Inst $inst_name]
    if {$inst eq "NULL"} { error "ECO: no cell $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "ECO: no pin $pin_name on $inst_name" }
    set net [find_escaped Net $net_name]
    if {$net eq "NULL"} {
        if {![string match eco12_* $net_name]} { error "ECO: no net $net_name" }
        set net [odb::dbNet_create $block $net_name]
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend released $inst
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            lappend released $old
        }
        dict set changed [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed [$net getName] $net
}

source $::env(ECO_PATCH)
foreach object $released { $object setDoNotTouch 1 }

# Nothing placed changes
set differing {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] ||
        [dict get $start_cells $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        lappend differing $name
    }
}
if {[llength $differing] || [dict size $start_cells] != [llength [$block getInsts]]} {
    error "ECO: cells changed, among them [lrange $differing 0 4]"
}

# The changed nets lose their wiring and nothing else does
set file [open $out_dir/reports/changed_nets.txt w]
dict for {name net} $changed {
    if {[$net isSpecial]} { error "ECO: supply net $name in the patch" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $file $name
}
close $file
puts "ECO: [dict size $changed] nets to route again, [llength [$block getInsts]] cells as before"

write_db $out_dir/patched.odb
write_def $out_dir/patched.def
