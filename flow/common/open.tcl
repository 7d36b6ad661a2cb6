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
# Each corner's capacitance is scaled as sign-off scales its extraction, so
# that repair sees the slow corner's wires 12% heavier and the fast corner's
# 12% lighter. A level may correct the estimates further to its extracted
# wires by setting wire_capacitance_scale in wire_rc.tcl.
proc set_wire_parasitics {} {
  set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  source $rc_file
  set ::wire_capacitance_scale 1.0
  if {[file exists $::level_dir/wire_rc.tcl]} {
    source $::level_dir/wire_rc.tcl
  }
  set handle [open $rc_file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach name $::corners {
    set scale [expr {$::capacitance_scale($name) * $::wire_capacitance_scale}]
    set corner_args {}
    if {[llength $::corners] > 1} {
      set corner_args [list -corner $name]
    }
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $scale}] {*}$corner_args
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
        set_wire_rc $kind -resistance $r -capacitance [expr {$c * $scale}] {*}$corner_args
      }
    }
  }
}
