# Port setup, hold and clock-to-output of the flat dwb at one corner, for the model check
#   in the environment: VIEWS_CORNER (ss, tt or ff), NETLIST, SPEF, SDC, OUTPUT (table)

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner [string tolower $::env(VIEWS_CORNER)]
if {$corner ni {ss tt ff}} {
    error "VIEWS_CORNER is $corner, not one of ss, tt and ff"
}

# Libraries of this corner, the macros' typical views last
set name [string toupper $corner]
foreach vt $vt_flavours {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_${name}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_${name}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_${name}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${name}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${name}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Flat block
read_verilog $::env(NETLIST)
link_design dwb
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# No reconvergence credit
# The port budgets count from a reference register inside the block, and
# the credit between its clock path and the capture register's would make
# the worst slack pick another path than the worst setup or hold. A model
# carries no such credit.
sta::set_crpr_enabled 0

# Times at the pins of one path report, in ps
# Each point keeps its part of the report (data or required) and whether it
# follows the input delay, so that the clock port, the data port and the
# output port can be told apart by where they stand.
proc path_figures {text} {
    set figures [dict create part source points {} margin {} limit {} external 0 memory 0 edge_time 0]
    foreach line [split $text "\n"] {
        if {[regexp {^Path Type: (max|min)} $line -> side]} {
            dict set figures side $side
        } elseif {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
            dict set figures endpoint $endpoint
        } elseif {[regexp {clocked by (\S+)\)$} $line -> clock] && [dict exists $figures endpoint]} {
            dict set figures endpoint_clock $clock
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((.+)\)\s*$} $line -> slew delay time edge pin cell]} {
            dict lappend figures points [list [dict get $figures part] $pin $cell $time $slew [dict get $figures external]]
            if {[string match fake* $cell]} {
                dict set figures memory 1
            }
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> - time]} {
            dict set figures edge_time $time
        } elseif {[regexp {(-?[\d.]+)\s+[\^v]?\s*input external delay} $line]} {
            dict set figures external 1
        } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
            if {[dict get $figures part] ne "source"} break
            dict set figures arrival $time
            dict set figures part required
            dict set figures external 0
        } elseif {[regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+library (setup|hold) time} $line -> margin]} {
            dict set figures margin $margin
        } elseif {[regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+(max|min)_delay} $line -> limit]} {
            dict set figures limit $limit
        }
    }
    return $figures
}

# Time and slew of the first point of one part of the path that matches
proc find_point {figures part pattern {external -1}} {
    foreach point [dict get $figures points] {
        lassign $point where pin cell time slew after
        if {$where eq $part && [string match $pattern $cell] && ($external < 0 || $external == $after)} {
            return [list $pin $time $slew]
        }
    }
    return {}
}

proc last_point {figures part} {
    set found {}
    foreach point [dict get $figures points] {
        if {[lindex $point 0] eq $part} {
            set found [lrange $point 1 end]
        }
    }
    return $found
}

# Clock latency of a register, from the clock port's arrival
# Paths that end under a max_delay show no capture clock, so the latency
# comes from the register's clock pin and the port's own arrival.
proc register_latency {endpoint clock side clock_arrivals} {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set arrival [get_property [get_pins $endpoint/CLK] arrival_${side}_rise]
    if {![string is double -strict $arrival] || ![dict exists $clock_arrivals $port,$side]} {
        error "no $side clock arrival at $endpoint/CLK"
    }
    return [list $port [expr {$arrival - [dict get $clock_arrivals $port,$side]}]]
}

# One report as text
proc report_text {args} {
    sta::redirect_string_begin
    set failed [catch {report_checks -group_path_count 1 {*}$args -format full_clock_expanded -fields {slew} -digits 3} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

set output [open $::env(OUTPUT) w]
puts $output [join {port clock quantity edge flat clock_slew data_slew memory endpoint} "\t"]
set clock_arrivals {}
set deferred {}

# Inputs: setup from the worst late path, hold from the worst early path
# One search gives both, since the search from a port costs far more than
# its report.
foreach port [lsort [lmap object [all_inputs -no_clocks] {get_full_name $object}]] {
    foreach edge {rise fall} {
        set text [report_text -${edge}_from [get_ports $port] -path_delay min_max]
        foreach path [lrange [split [string map {"Startpoint:" "\x01"} $text] "\x01"] 1 end] {
            set figures [path_figures "Startpoint:$path"]
            set side [dict get $figures side]
            set quantity [dict get {max setup min hold} $side]
            set source [find_point $figures source in 1]
            if {![llength $source]} continue
            lassign $source - port_time data_slew
            set delay [expr {[dict get $figures arrival] - $port_time}]
            set clock [find_point $figures required in]
            set memory [dict get $figures memory]
            if {[llength $clock] && [dict get $figures margin] ne ""} {
                lassign $clock clock_port clock_time
                lassign [last_point $figures required] - - register_time
                set latency [expr {$register_time - $clock_time}]
                dict set clock_arrivals $clock_port,[expr {$side eq "max" ? "min" : "max"}] \
                    [expr {$clock_time - [dict get $figures edge_time]}]
                if {$quantity eq "setup"} {
                    set value [expr {$delay - [dict get $figures margin] - $latency}]
                } else {
                    set value [expr {$latency + [dict get $figures margin] - $delay}]
                }
                set clock_slew [get_property [get_ports $clock_port] slew_${side}_rise]
                puts $output [join [list $port $clock_port $quantity $edge [format %.3f $value] \
                    [format %.3f $clock_slew] $data_slew $memory [dict get $figures endpoint]] "\t"]
            } elseif {[dict get $figures limit] ne "" && [dict get $figures margin] ne ""} {
                # Under a max_delay alone: kept until the clock ports' arrivals are known
                lappend deferred [list $port $quantity $edge $side [expr {$delay - [dict get $figures margin]}] \
                    $data_slew $memory [dict get $figures endpoint] [dict get $figures endpoint_clock]]
            }
        }
    }
}

foreach entry $deferred {
    lassign $entry port quantity edge side delay data_slew memory endpoint clock
    lassign [register_latency $endpoint $clock [expr {$side eq "max" ? "min" : "max"}] $clock_arrivals] clock_port latency
    set clock_slew [get_property [get_ports $clock_port] slew_${side}_rise]
    puts $output [join [list $port $clock_port $quantity-max_delay $edge [format %.3f [expr {$delay - $latency}]] \
        [format %.3f $clock_slew] $data_slew $memory $endpoint] "\t"]
}

# Outputs: the late and early clock-to-output of the worst path to each
foreach edge {rise fall} {
    foreach {side quantity} {max clock_to_output_late min clock_to_output_early} {
        set text [report_text -${edge}_to [all_outputs] -path_delay $side -endpoint_path_count 1 -group_path_count 100000]
        foreach path [lrange [split [string map {"Startpoint:" "\x01"} $text] "\x01"] 1 end] {
            set figures [path_figures "Startpoint:$path"]
            set clock [find_point $figures source in]
            set out [find_point $figures source out]
            if {![llength $clock] || ![llength $out] || [lindex $clock 0] ni {clk pclk}} continue
            lassign $clock clock_port clock_time
            lassign $out port out_time
            set clock_slew [get_property [get_ports $clock_port] slew_${side}_rise]
            puts $output [join [list $port $clock_port $quantity $edge [format %.3f [expr {$out_time - $clock_time}]] \
                [format %.3f $clock_slew] - [dict get $figures memory] [dict get $figures endpoint]] "\t"]
        }
    }
}
close $output
