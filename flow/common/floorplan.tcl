# ============================================================================
# floorplan.tcl : netlist to floorplan with macros and pins
# ============================================================================

source [file dirname [info script]]/open.tcl

open_checkpoint $build/1_synth.v
read_constraints $::env(SDC_FILE)

# Outline and rows
source $level_dir/floorplan.tcl

# Tracks
# The kit's cells sit on a 0.48 um site and 3.78 um rows, so tracks at 0.48
# in x and 0.42 in y on every routing layer keep the pins on the grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macros, halos and pins
source $level_dir/macros.tcl
source $level_dir/pins.tcl

# Tie cells
# One tie cell for each constant pin, beside it, so that no tie net breaks
# the fanout limit or crosses the partition.
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]

# Reports and checks
report_utilization
check_macros

finish_stage $build/2_floorplan.odb
