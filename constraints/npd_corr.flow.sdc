# ============================================================================
# npd_corr.flow.sdc : correlator partition constraints for the flow
# ============================================================================

source [file join [file dirname [info script]] npd_corr.func.sdc]

# Scan enable left free, so that placement and repair also serve the shift
# paths. It is timed as a port from the top, which also gets the enable net
# a buffer tree. Sign-off holds it in each mode by case analysis instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$main -max $top_share [get_ports scan_en]
set_input_delay {*}$main -min 0.0        [get_ports scan_en]
