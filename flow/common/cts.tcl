# ============================================================================
# cts.tcl : clock tree, budgets after the tree and timing repair
# ============================================================================

source [file dirname [info script]]/open.tcl

open_checkpoint $build/5_place.odb
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_routing_layers -signal [flow_setting SIGNAL_LAYERS Metal2-Metal5]
estimate_parasitics -placement

# Port buffers
# A port register's output also feeds its own logic, and scan inputs reach
# their first flop directly, so every switching port gets a buffer of its
# own beside the pin. The clock port is left to the tree.
if {[flow_setting BUFFER_PORTS 0]} {
  buffer_ports -inputs -outputs -buffer_cell [flow_setting PORT_BUFFER sg13g2_buf_2]
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A level with its own tree structure builds it in clock_tree.tcl. The kit's
# fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most.
if {[file exists $level_dir/clock_tree.tcl]} {
  source $level_dir/clock_tree.tcl
} else {
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -sink_clustering_size [flow_setting CTS_CLUSTER_SIZE 8] \
    -sink_clustering_max_diameter [flow_setting CTS_CLUSTER_DIAMETER 60] \
    -distance_between_buffers [flow_setting CTS_BUFFER_DISTANCE 200] \
    -root_buf [flow_setting CTS_ROOT_BUFFER sg13g2_buf_16] \
    -buf_list [flow_setting CTS_BUFFERS sg13g2_buf_8]
}
report_cts

# Port budgets follow the tree: the SDC read again with the tree built
# references its port delays to the register nearest the mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

detailed_placement
estimate_parasitics -placement

puts "Timing after the tree"
report_corner_slacks
foreach clock [flow_setting CLOCKS_REPORTED] {
  report_clock_arrivals $clock slow
}

# ----------------------------------------------------------------------------
# Timing repair at the slow and fast corners
# ----------------------------------------------------------------------------

# Slew and capacitance first, on the tree's new loads
repair_design -slew_margin [flow_setting SLEW_MARGIN 0] -cap_margin [flow_setting CAP_MARGIN 0]

# The hold margin covers the step from estimated to extracted parasitics.
repair_timing -setup -setup_margin [flow_setting SETUP_MARGIN 0.0] -repair_tns 100
repair_timing -hold -hold_margin [flow_setting HOLD_MARGIN 0.08] -setup_margin [flow_setting SETUP_MARGIN 0.0]

detailed_placement
global_connect
check_legal_placement

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_timing_summary
report_corner_slacks
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
foreach clock [flow_setting CLOCKS_REPORTED] {
  check_clock_budget $clock slow
}
report_utilization
report_design_area
check_constraints
check_macros
check_supplies

finish_stage $build/6_cts.odb
