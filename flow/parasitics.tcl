# Parasitics of a routed dwb layout
# Extraction refuses a layout in which wires of two nets touch. Until the
# router leaves none, timing falls back to the global-route estimates, and
# the log and the report folder say so.

proc routed_parasitics {out_dir} {
    global platform
    if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
        set note [open $out_dir/reports/parasitics.rpt w]
        puts $note "extraction refused ($message): timing from global-route estimates"
        close $note
        puts "parasitics: extraction refused ($message), global-route estimates used"
        estimate_parasitics -global_routing
        return 0
    }
    # The timer sees the extraction only once it is read back, at each corner
    write_spef $out_dir/dwb.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $out_dir/dwb.spef
    }
    set note [open $out_dir/reports/parasitics.rpt w]
    puts $note "extracted with $platform/rcx_patterns.rules, read back at SS and FF"
    close $note
    return 1
}
