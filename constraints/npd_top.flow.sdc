# ============================================================================
# npd_top.flow.sdc : detector top level constraints for the flow
# ============================================================================

source [file join [file dirname [info script]] npd_top.func.sdc]

# Scan enable and test mode left free, so that placement and repair also
# serve the shift paths and the reset bypass. Both are timed as scan ports,
# which also gets their nets a buffer tree. Sign-off holds them in each mode
# by case analysis instead.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# They count from the ideal clock edge, not from the mean arrival, because
# they also reach the ref domain, where the crossing bound would otherwise
# leave the 2.4 mm enable tree about 3 ns.
set_input_delay -clock clk_main -max $main_scan_share [get_ports {scan_en test_mode}]
set_input_delay -clock clk_main -min 0.0              [get_ports {scan_en test_mode}]
# Both hold one value in each mode, so they have no hold check of their own.
# The shift paths that scan_en opens keep theirs.
set_false_path -hold -from [get_ports {scan_en test_mode}]
