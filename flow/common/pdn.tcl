# ============================================================================
# pdn.tcl : power grid of one level
# ============================================================================

source [file dirname [info script]]/open.tcl

open_checkpoint $build/3_scan.odb
read_constraints $::env(SDC_FILE)

source $level_dir/pdn.tcl
global_connect

# Checks
check_supplies 0
check_macros

finish_stage $build/4_pdn.odb
