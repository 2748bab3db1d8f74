# Clock insertion delay and skew at the port registers and the macros
#   in the caller: out_dir, with clocks propagated

set reports $out_dir/reports
file mkdir $reports

# Latency of a pin's rising clock edge, midway between early and late
proc rise_latency {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc clock_pins_of {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] in {CLK clk rclk wclk}} { lappend pins $pin }
        }
    }
    return $pins
}

proc register_cells {pins} {
    set cells {}
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        if {[string match SDF* [get_property $cell ref_name]]} { lappend cells $cell }
    }
    lsort -unique $cells
}

set clock_groups [dict create core_clk {} apb_clk {}]
set macro_cells [get_cells -quiet -filter "ref_name =~ fake*" *]

# Registers by port group
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set east_inputs [get_ports m_axis_tready]
set west_outputs [get_ports s_axis_tready]
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
dict set clock_groups core_clk [list \
    "west input registers" [register_cells [get_fanout -from $west_inputs -flat -endpoints_only]] \
    "west output registers" [register_cells [get_fanin -to $west_outputs -flat -startpoints_only]] \
    "east input registers" [register_cells [get_fanout -from $east_inputs -flat -endpoints_only]] \
    "east output registers" [register_cells [get_fanin -to $east_outputs -flat -startpoints_only]] \
    "macros" $macro_cells]
dict set clock_groups apb_clk [list \
    "APB input registers" [register_cells [get_fanout -from $apb_inputs -flat -endpoints_only]] \
    "APB output registers" [register_cells [get_fanin -to $apb_outputs -flat -startpoints_only]]]

set report [open $reports/clocks.rpt w]
foreach corner {ss ff} {
    puts $report "corner $corner (ps; latency of the rising edge, midway between early and late)"
    dict for {clock groups} $clock_groups {
        set all {}
        foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
            if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set latency [rise_latency $pin $clock $corner]
            if {$latency ne ""} { lappend all $latency }
        }
        if {![llength $all]} {
            puts $report "  $clock: no register clock pin has a propagated latency"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
        puts $report [format "  %-8s %-24s %6d pins  min %6.1f  max %6.1f  mean %6.1f" $clock "all registers" \
            [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean]
        foreach {group cells} $groups {
            set values {}
            set pin_latencies {}
            foreach pin [clock_pins_of $cells] {
                set latency [rise_latency $pin $clock $corner]
                if {$latency eq ""} continue
                lappend values $latency
                lappend pin_latencies [get_full_name $pin] $latency
            }
            if {![llength $values]} {
                puts $report [format "  %-8s %-24s none" $clock $group]
                continue
            }
            set off [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $mean)} }]]
            puts $report [format "  %-8s %-24s %6d pins  min %6.1f  max %6.1f  farthest from the mean %5.1f" $clock $group \
                [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $off]

            # Each macro clock pin against the registers' mean
            if {$group ne "macros"} continue
            foreach {name latency} $pin_latencies {
                puts $report [format "  %-8s macro pin %-50s latency %6.1f  after the mean %+6.1f" $clock $name \
                    $latency [expr {$latency - $mean}]]
            }
        }
    }
    puts $report ""
}
close $report

foreach corner {ss ff} {
    report_clock_skew -corner $corner -digits 1 >> $reports/clocks.rpt
    report_clock_latency -corner $corner -digits 1 >> $reports/clocks.rpt
}
