# ============================================================================
# check.tcl : gate checks on the placed database
# ============================================================================

source [file dirname [info script]]/open.tcl

open_checkpoint $build/5_place.odb
read_constraints $::env(SDC_FILE)
check_constraints
check_macros
check_supplies
check_legal_placement

finish_stage
