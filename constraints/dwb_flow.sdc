# dwb layout constraints (ps, fF): functional mode with scan left free

source [file join [file dirname [info script]] dwb_func.sdc]

# Scan left free
# The layout repairs against this one file, so scan_en and test_mode are
# not held here. Scan paths (scan_in to the first SI, QN to SI, the last
# flop through its gate to scan_out) are then timed and repaired for hold
# along with the functional ones. Both sign-off modes hold the two ports by
# case analysis again.
unset_case_analysis [get_ports {scan_en test_mode}]

# Scan outputs, south edge, hold only
# The scan inputs have their delays in the functional constraints. The
# outputs get shift mode's minimum budget on the same clock edges; their
# setup belongs to shift mode's 10 ns period, which cannot be stated beside
# the functional clock, and is reported in shift mode instead.
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]
