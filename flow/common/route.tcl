# ============================================================================
# route.tcl : input diodes, global and detailed routing, antennas
# ============================================================================

source [file dirname [info script]]/open.tcl

open_checkpoint $build/6_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_routing_layers -signal [flow_setting SIGNAL_LAYERS Metal2-Metal5]

set block [ord::get_db_block]
set diode_cell [flow_setting ANTENNA_CELL sg13g2_antennanp]
set diode_master [[ord::get_db] findMaster $diode_cell]

# ----------------------------------------------------------------------------
# Input diodes
# ----------------------------------------------------------------------------

# The level's abstract carries no antenna area, so the level above cannot
# see the gates that its wires reach through an input pin. Each gate on an
# input port's net gets a diode beside it, which the level above's wire
# then charges instead.
if {[flow_setting INPUT_DIODES 0]} {
  set diodes 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set gate [$iterm getInst]
      set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
      lassign [$gate getLocation] x y
      $diode setOrient [$gate getOrient]
      $diode setLocation [expr {max([[$block getCoreArea] xMin], $x - [$diode_master getWidth])}] $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
  puts "Input diodes: $diodes"
  global_connect
  detailed_placement
}

# Blockages and diodes of the level's own, ahead of global routing
if {[file exists $level_dir/route_prepare.tcl]} {
  source $level_dir/route_prepare.tcl
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Crowding Metal2 slows detailed routing most, so the lower layers keep the
# larger share of their tracks free.
foreach {layer adjustment} [flow_setting ROUTE_ADJUSTMENTS {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $build/7_route_congestion.rpt

estimate_parasitics -global_routing
puts "Timing on the global routes"
report_corner_slacks

# Repair on the global routes
repair_design -slew_margin [flow_setting SLEW_MARGIN 0] -cap_margin [flow_setting CAP_MARGIN 0]
# Setup repair can string dozens of buffers one after another on a path and
# still miss it: at the top about 50 on one sequencer path, which then
# missed by 1.05 ns, and 78 of the 82 it inserted in run R18. Removing the
# chains with remove_buffers crashed the global router, so a level may repair
# setup here without new buffers (SETUP_REPAIR_BUFFERING = 0).
set setup_options {}
if {![flow_setting SETUP_REPAIR_BUFFERING 1]} {
  lappend setup_options -skip_buffering
}
repair_timing -setup -setup_margin [flow_setting SETUP_MARGIN 0.0] -repair_tns 100 {*}$setup_options
repair_timing -hold -hold_margin [flow_setting HOLD_MARGIN 0.08] -setup_margin [flow_setting SETUP_MARGIN 0.0]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_route_congestion_repair.rpt

# Antennas on the global routes
repair_antennas $diode_cell -iterations [flow_setting ANTENNA_ITERATIONS 5]
global_connect
check_legal_placement

estimate_parasitics -global_routing
puts "Timing after repair on the global routes"
report_corner_slacks
report_timing_summary 5
foreach clock [flow_setting CLOCKS_REPORTED] {
  check_clock_budget $clock slow
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $build/7_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Diodes for what the detailed routes still break, each round routed again
set round 0
while {[check_antennas] > 0 && $round < [flow_setting ANTENNA_ITERATIONS 5]} {
  repair_antennas $diode_cell
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  incr round
}

# A gate that the rounds leave over the limit gets a large buffer ahead of
# it, whose gate area takes the long wire. The diode that the rounds gave
# such a net joined it only through a higher metal (run R23).
set left_report $build/7_route_antennas_left.rpt
if {[check_antennas -report_file $left_report] > 0} {
  set gates {}
  set handle [open $left_report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set current [string map {\\ {}} $pin]
    } elseif {[string match *VIOLATED* $line] && $current ni $gates} {
      lappend gates $current
    }
  }
  close $handle

  # The global-route parasitics are stale after detailed routing, and the
  # resizer refuses them (EST-0104), so placement estimates stand in.
  estimate_parasitics -placement
  set buffer_cell [flow_setting ANTENNA_BUFFER sg13g2_buf_8]
  set rewired {}
  global_route -start_incremental
  foreach gate $gates {
    set pin [get_pins $gate]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    lappend rewired [get_full_name [get_nets -of_objects $pin]]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name antenna_buffer_[llength $rewired]]
    lappend rewired [get_full_name [get_nets -of_objects $pin]]
    puts "Antenna buffer [get_full_name $buffer] ahead of $gate"
  }
  detailed_placement
  global_connect
  foreach name $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Router violations, as its last report lists them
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

set antennas [check_antennas -report_file $build/7_route_antennas.rpt]
if {$antennas > 0} {
  flow_fault "$antennas nets break the antenna rules"
}

# Signal nets with two or more pins and no wire
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
    incr open
    if {$open <= 10} {
      puts "unrouted net [$net getName]"
    }
  }
}
if {$open > 0} {
  flow_fault "$open signal nets are not routed"
}

check_legal_placement
check_supplies
report_design_area

finish_stage $build/7_route.odb
