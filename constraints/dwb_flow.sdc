# dwb layout constraints (ps, fF): functional mode with scan left free

source [file join [file dirname [info script]] dwb_func.sdc]

# Scan left free
# The layout repairs against this one file, so scan_en and test_mode are
# not held here. Scan paths (scan_in to the first SI, QN to SI, the last
# flop through its gate to scan_out) are then timed and repaired for hold
# along with the functional ones. Both sign-off modes hold the two ports by
# case analysis again.
unset_case_analysis [get_ports {scan_en test_mode}]

# Scan ports, south edge, hold only
# Shift mode's minimum budget, on the same clock edges. Setup of these paths
# belongs to shift mode's 10 ns period, which cannot be stated beside the
# functional clock, and is reported in shift mode instead.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]
