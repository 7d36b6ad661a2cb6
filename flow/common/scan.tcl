# ============================================================================
# scan.tcl : flops replaced by their scan twins
# ============================================================================

source [file dirname [info script]]/open.tcl

open_checkpoint $build/2_floorplan.odb
read_constraints $::env(SDC_FILE)

# Scan replacement
# It runs before the power grid, since scan_replace stops on an IHP database
# that holds one. The chains are stitched after placement.
set_dft_config -max_chains [flow_setting SCAN_CHAINS 4]
report_dft_config
scan_replace

# Reports
set flops 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?df} $master]} {
    incr flops
    if {[string match sg13g2_sdf* $master]} {
      incr scan_flops
    }
  }
}
puts [format "%-34s %12d" "flip-flops" $flops]
puts [format "%-34s %12d" "scan flip-flops" $scan_flops]
if {$scan_flops != $flops} {
  flow_fault "[expr {$flops - $scan_flops}] flip-flops have no scan twin"
}
report_utilization

finish_stage $build/3_scan.odb
