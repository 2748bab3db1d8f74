# Reads one hand-off SDC of dwb with the hand-off netlist alone, in a fresh session
#   in the environment: SDC, NETLIST

source [file join [file dirname [info script]] .. flow settings.tcl]

set sdc $::env(SDC)
set failures {}

# Plain SDC only
# The file must stand on its own at the top, so every command and every
# bracketed query must be an SDC one: no source, no procs, no variables.
set commands {
    all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock current_design
    get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports group_path list
    set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency set_clock_transition
    set_clock_uncertainty set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
    set_ideal_network set_input_delay set_input_transition set_load set_max_capacitance set_max_delay
    set_max_fanout set_max_transition set_min_delay set_multicycle_path set_output_delay
    set_propagated_clock set_timing_derate set_units
}
set text [read [set file [open $sdc]]]
close $file
set command ""
set line_number 0
set first_line 1
foreach line [split $text "\n"] {
    incr line_number
    if {$command eq ""} {
        set first_line $line_number
    }
    append command $line "\n"
    if {![info complete $command] || [regexp {\\\n$} $command]} continue
    set words [string trim $command]
    set command ""
    if {$words eq "" || [string index $words 0] eq "#"} continue
    set name [lindex [regexp -inline {^[^\s\[\]]+} $words] 0]
    if {$name ni $commands} {
        lappend failures "$sdc line $first_line: '$name' is no SDC command"
    }
    set bare $words
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    foreach query [regexp -all -inline {\[\s*[^\s\]]+} $bare] {
        set query [string trimleft $query "\[ \t"]
        if {$query ni $commands} {
            lappend failures "$sdc line $first_line: '\[$query' is no SDC query"
        }
    }
    if {[string first ";" $bare] >= 0} {
        lappend failures "$sdc line $first_line: more than one command"
    }
    if {[string first "\$" $bare] >= 0} {
        lappend failures "$sdc line $first_line: uses a variable"
    }
    if {[string match */opt/* $words]} {
        lappend failures "$sdc line $first_line: names a path of this machine"
    }
}
if {$command ne ""} {
    lappend failures "$sdc line $first_line: command never ends"
}

# Libraries of the kit and the macros, and the hand-off netlist
foreach vt $vt_flavours {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_verilog $::env(NETLIST)
link_design dwb

# Every message of the timer fails the check, unmatched objects above all
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$failed} {
    lappend failures "read_sdc stopped: $message"
}
foreach line [split $messages "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
        lappend failures $line
    }
}
set clocks [llength [all_clocks]]
if {!$clocks} {
    lappend failures "$sdc defines no clock"
}

if {[llength $failures]} {
    puts "SDC check FAILED: $sdc"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "SDC check passed: $sdc, $line_number lines, $clocks clocks, no message from the timer"
