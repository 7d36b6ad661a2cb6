# ============================================================================
# views.tcl : abstract and timing views of a level for the top
# ============================================================================

source [file dirname [info script]]/open.tcl

open_checkpoint $build/[flow_setting VIEW_SOURCE 5_place.odb]

# Abstract
if {[flow_setting VIEW] eq "lef"} {
  # Every layer that holds a shape is blocked whole, since the level's own
  # routing, not yet in a placed database, will take it.
  write_abstract_lef -bloat_occupied_layers $build/$design.lef.partial
  file rename -force $build/$design.lef.partial $build/$design.lef
  exit
}

# Timing model of one corner
# The SDC is read without set_driving_cell, because write_timing_model counts
# the clock port's driver into every arc and would hide hold at the top.
# A source with extracted parasitics beside it is routed, and is timed on
# them with its clock tree propagated.
proc set_driving_cell {args} {}
set parasitics $build/[file rootname [flow_setting VIEW_SOURCE 5_place.odb]]
if {[file exists ${parasitics}_$corner.spef]} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE)
if {[file exists ${parasitics}_$corner.spef]} {
  read_corner_parasitics $parasitics
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib.partial
file rename -force $build/${design}_$corner.lib.partial $build/${design}_$corner.lib
finish_stage
