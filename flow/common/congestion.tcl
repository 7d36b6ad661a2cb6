# ============================================================================
# congestion.tcl : trial global route of the placed level
# ============================================================================

source [file dirname [info script]]/open.tcl

open_checkpoint $build/5_place.odb
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_routing_layers -signal [flow_setting SIGNAL_LAYERS Metal2-Metal5]

# Crowding Metal2 slows detailed routing most, so the lower layers keep the
# larger share of their tracks free.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -allow_congestion -verbose -congestion_report_file $build/5_place_congestion.rpt

# Timing on the global routes
estimate_parasitics -global_routing
report_timing_summary 5
