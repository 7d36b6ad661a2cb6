# ============================================================================
# open.tcl : OpenROAD session setup shared by every stage
# ============================================================================

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/reports.tcl

set design    $::env(DESIGN)
set build     $::env(BUILD_DIR)
set level_dir $::env(LEVEL_DIR)
set corner    [flow_setting CORNER slow]

set_thread_count [flow_setting NUM_THREADS 4]

# Timing views of one corner, or of each corner in CORNERS for repair
set corners [flow_setting CORNERS $corner]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [corner_libs $name] {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

# Checkpoint of the previous stage
proc open_checkpoint {path} {
  global design
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    foreach lef [kit_lefs] {
      read_lef $lef
    }
    read_verilog $path
    link_design $design
  }
  set_dont_use $::dont_use_cells
}

# Wire parasitics estimated from the kit's layer values
# A level may correct them to its extracted wires in wire_rc.tcl.
proc set_wire_parasitics {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {[file exists $::level_dir/wire_rc.tcl]} {
    source $::level_dir/wire_rc.tcl
  }
}
