# ============================================================================
# metal_eco_close.tcl : ECO routes joined to the database, and checks
# ============================================================================

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_wires.tcl

open_checkpoint $build/9_eco_patched.odb
set block [ord::get_db_block]
source $build/9_eco_state.tcl
source $build/9_eco_routes.tcl

# Routes of the plan's nets, each compared with the scratch session's shapes
dict for {name route} $routes {
  lassign $route steps print
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    flow_fault "no net $name for its route"
    continue
  }
  if {[llength $steps] == 0} {
    flow_fault "net $name came back without a route"
    continue
  }
  set wire [wire_build $net $steps]
  if {[wire_print $wire] ne $print} {
    flow_fault "net $name differs from its route in the routing session"
  }
}

# Plan as routed: the spare of each gate and every net routed again
set plan_nets [lsort [dict keys $routes]]
set handle [open $build/eco_plan.txt w]
dict for {name inst} $mapping_names {
  puts $handle "gate $name $inst"
}
foreach name $plan_nets {
  puts $handle "net $name"
}
puts $handle "nets [llength $plan_nets]"
close $handle

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
if {[cell_census] ne $census_before} {
  flow_fault "cells were added, removed, moved or resized"
}

set drc_report $build/eco_drc.rpt
set violations 0
if {![file exists $drc_report]} {
  flow_fault "no router report $drc_report"
} else {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
}
puts "Router violations: $violations"
if {$violations > 0} {
  flow_fault "$violations router violations, listed in $drc_report"
}

foreach name $jumper_names {
  check_antennas -net $name -verbose -report_file $build/antenna_${name}_after.rpt
}
set antennas [check_antennas -report_file $build/eco_antennas.rpt]
if {$antennas > 0} {
  flow_fault "$antennas nets break the antenna rules"
}
check_legal_placement
check_supplies

finish_stage $build/9_eco.odb
