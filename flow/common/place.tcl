# ============================================================================
# place.tcl : global and detailed placement with design repair
# ============================================================================

source [file dirname [info script]]/open.tcl

open_checkpoint $build/4_pdn.odb
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_routing_layers -signal [flow_setting SIGNAL_LAYERS Metal2-Metal5]

# Global placement
# A level may keep none of the timing-driven mode's trial buffering
# (PLACE_TIMING_KEEP 0): the top's own chain stitcher expects the netlist's
# scan nets, and the resizer state that the kept buffers leave made
# repair_design crash after the stitch.
set density [flow_setting PLACE_DENSITY 0.60]
set keep [flow_setting PLACE_TIMING_KEEP ""]
if {![flow_setting PLACE_TIMING_DRIVEN 1]} {
  global_placement -routability_driven -density $density
} elseif {$keep ne ""} {
  global_placement -routability_driven -timing_driven -keep_resize_below_overflow $keep -density $density
} else {
  global_placement -routability_driven -timing_driven -density $density
}

# Scan chains
# Stitched once the flops have places, since the stitcher orders each chain
# by location. The level's own scan ports are reused. A level whose chains
# run through blocks sets SCAN_STITCH to 0 and stitches them itself.
if {[flow_setting SCAN_STITCH 1]} {
  set_dft_config -max_chains [flow_setting SCAN_CHAINS 4] \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern {scan_in[{}]} \
    -scan_out_name_pattern {scan_out[{}]}
  execute_dft_plan
  report_dft_plan

  # The RTL ties scan_out low, and the stitcher takes the ports over, which
  # leaves the old drivers dead.
  eliminate_dead_logic
} elseif {[file exists $level_dir/scan_stitch.tcl]} {
  source $level_dir/scan_stitch.tcl
}

# Spare cells, after the chains so that none joins one
source [file dirname [info script]]/spares.tcl

# Slew, capacitance and fanout repair
estimate_parasitics -placement
report_design_area
repair_design
report_design_area

# Legalization
detailed_placement
optimize_mirroring

# Timing repair
# The reset and the scan enable reach every flop through trees that
# repair_design built for fanout alone, so their slowest branches are sized
# before the clock tree. The timing before this step is reported too.
estimate_parasitics -placement
puts "Timing before repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
repair_timing -setup
detailed_placement
global_connect
check_legal_placement

# Reports
estimate_parasitics -placement
report_timing_summary
report_utilization
report_unit_centroids 4
report_macro_output_wires
check_constraints
check_macros
check_supplies

finish_stage $build/5_place.odb
