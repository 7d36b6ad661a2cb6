# ============================================================================
# timing.tcl : npd_top placed timing, slow corner, functional mode
# ============================================================================

source [file join [file dirname [info script]] .. common open.tcl]

open_checkpoint $build/5_place.odb
read_constraints constraints/npd_top.func.sdc
set_wire_parasitics
estimate_parasitics -placement

# Summary
report_units
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_wns -digits 3

# Worst paths, and those across the partition boundary
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 3
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} \
  -digits 3
puts "\nWorst paths into the partitions"
report_checks -path_delay max -to [get_pins u_corr*/bc_*] -group_path_count 3 -digits 3
puts "\nWorst paths out of the partitions"
report_checks -path_delay max -from [get_pins u_corr*/res_*] -group_path_count 3 -digits 3
puts "\nWorst hold paths"
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 3

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_utilization
