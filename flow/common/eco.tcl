# ============================================================================
# eco.tcl : hold and clock edits on the routed database
# ============================================================================

source [file dirname [info script]]/open.tcl

open_checkpoint $build/7_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal [flow_setting SIGNAL_LAYERS Metal2-Metal5]
set_wire_parasitics

set block [ord::get_db_block]

# Every cell that the ECO does not add stays where it is.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits of the plan
# ----------------------------------------------------------------------------
# eco_plan.tcl chose them from the extracted routes.
set added {}

# A delay cell in front of a hold endpoint
proc eco_hold {pin master location} {
  global added
  set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -location $location \
    -buffer_name eco_hold_[llength $added]]
  lappend added [get_full_name $buffer]
  puts [format "Hold %-40s %s" $pin $master]
}

# A buffer of their own for the far registers of a clock leaf net
proc eco_clock {net pins location} {
  global added
  set buffer [insert_buffer -buffer_cell [flow_setting ECO_CLOCK_BUFFER sg13g2_buf_8] -net [get_nets $net] \
    -load_pins [get_pins $pins] -location $location -buffer_name eco_clock_[llength $added]]
  lappend added [get_full_name $buffer]
  puts [format "Clock net %s: %d registers on %s" $net [llength $pins] [get_full_name $buffer]]
}

# A buffer stage ahead of a clock root, and a stage taken out of a
# balance chain. The removed stage's input net takes its loads and is
# routed again.
set rewired {}
proc eco_clock_stage {pin master location} {
  global added
  set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -location $location \
    -buffer_name eco_clock_stage_[llength $added]]
  lappend added [get_full_name $buffer]
  puts [format "Clock stage  %-34s %s" $pin $master]
}

proc eco_clock_remove {cell} {
  global rewired
  set input_net  [get_nets -of_objects [get_pins $cell/A]]
  set output_net [get_nets -of_objects [get_pins $cell/X]]
  foreach load [get_pins -of_objects $output_net -filter "direction == input"] {
    disconnect_pin $output_net $load
    connect_pin $input_net $load
  }
  delete_instance [get_cells $cell]
  delete_net $output_net
  lappend rewired [get_full_name $input_net]
  puts [format "Clock remove %-34s" $cell]
}

source $build/7_eco_plan.tcl

# ----------------------------------------------------------------------------
# Legalize and route the changes
# ----------------------------------------------------------------------------

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_legal_placement

# The nets of the new cells, and of removed stages, lose their wires and
# are routed again.
foreach name $rewired {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

foreach {layer adjustment} [flow_setting ROUTE_ADJUSTMENTS {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $build/7_eco_congestion.rpt

set diode_cell [flow_setting ANTENNA_CELL sg13g2_antennanp]
set drc_report $build/7_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set round 0
while {[check_antennas] > 0 && $round < [flow_setting ANTENNA_ITERATIONS 5]} {
  repair_antennas $diode_cell
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  incr round
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Timing after the ECO is read on extracted parasitics by the final stage.

set violations 0
if {[file exists $drc_report]} {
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
set antennas [check_antennas -report_file $build/7_eco_antennas.rpt]
if {$antennas > 0} {
  flow_fault "$antennas nets break the antenna rules"
}
check_legal_placement
check_supplies
puts "ECO: [llength $added] cells added"

finish_stage $build/7_eco.odb
