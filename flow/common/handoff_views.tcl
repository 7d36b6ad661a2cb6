# ============================================================================
# handoff_views.tcl : hand-off abstract or timing model of a level
# ============================================================================

source [file dirname [info script]]/open.tcl

set source [flow_setting HANDOFF_SOURCE $build/8_final.odb]
set out    [flow_setting HANDOFF_OUT]
if {$out eq ""} {
  flow_fault "no output named (HANDOFF_OUT)"
  finish_stage
}
read_db $source

# Abstract
if {[flow_setting VIEW] eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out.partial
  file rename -force $out.partial $out
  exit
}

# Timing model of one mode at this corner
# Only this corner's libraries are loaded, because with several corners the
# model of a fast corner was written with slow delays. The sign-off SDC of
# the mode is read without set_driving_cell, which write_timing_model would
# count into every arc, and is timed on sign-off's extraction.
set mode [flow_setting HANDOFF_MODE func]
set spef [flow_setting HANDOFF_SPEF]
if {![file readable $spef]} {
  flow_fault "no extraction for $design at $corner: '$spef'"
  finish_stage
}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints constraints/$design.$mode.sdc
read_spef $spef

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $out.partial
file rename -force $out.partial $out
finish_stage
