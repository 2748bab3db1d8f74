# Scan chains of dwb, from the placement's database
#   in the environment: STAGE_INPUT (placed .odb), SDC, STAGE_OUTPUT (folder)

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_record.tcl
set out_dir $::env(STAGE_OUTPUT)

set_routing_layers -signal $signal_layers

source [file dirname [info script]]/scan_stitch.tcl

# Port buffers, the new scan ports' too
buffer_ports
estimate_parasitics -placement
repair_design

# Every input port keeps its buffer. Timing repair would otherwise take the
# buffer off a port with a short budget (m_axis_tready feeds the output
# credits), which leaves the port driving logic directly.
foreach port [get_ports -filter "direction == input"] {
    set net [get_nets -of_objects $port]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        if {[string match "BUF*" [get_property [get_lib_cells -of_objects $inst] name]]} {
            set_dont_touch $inst
        }
    }
}

detailed_placement
check_placement
estimate_parasitics -placement

write_db $out_dir/dwb.odb
write_def $out_dir/dwb.def
write_scan_chains $out_dir/scan_chains.txt

foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    puts "$port drives [llength [$net getITerms]] pins"
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
