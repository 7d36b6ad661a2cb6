# ============================================================================
# metal_eco_route.tcl : ECO nets routed with every other net held
# ============================================================================

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_wires.tcl

source $build/9_eco_state.tcl

# The router rips up and reroutes neighbours of the new wires, a clock net
# among them, and neither a FIXED wire nor dont_touch stops it. Here every
# routed net outside the plan is made special, with its shapes copied as
# special wires, so that the router reads it as an obstruction. On a
# database opened from .odb the router then aborts (a double free), so this
# session starts from the DEF copy and hands back only the routes.
foreach lef [kit_lefs] {
  read_lef $lef
}
read_def $build/9_eco_patched.def
set block [ord::get_db_block]

set touched {}
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the DEF copy"
  }
  dict set touched $name $net
}

# Held nets
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    lassign $shape kind object
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object {*}[lrange $shape 2 3] NONE
    } else {
      odb::dbSBox_create $swire $object {*}[lrange $shape 2 5] NONE
    }
  }
  $net setSpecial
  incr held
}
puts "Held nets: $held"

# Regular nets left to route, which must all be in the plan
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1
      && ![dict exists $touched [$net getName]]} {
    flow_fault "net [$net getName] has no wire and is not in the plan"
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal [flow_setting SIGNAL_LAYERS Metal2-TopMetal1]
foreach {layer adjustment} [flow_setting ROUTE_ADJUSTMENTS {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/eco_congestion.rpt

# A metal-only change adds no diode, so antennas are repaired by jumpers,
# and only where the detailed routes break the rule. Jumpers set on the
# global routes ahead of detailed routing left a pin of a touched net
# without access (DRT-1231).
set diode_cell [flow_setting ANTENNA_CELL sg13g2_antennanp]
set drc_report $build/eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

# The jumpers change only global routes, so each net that breaks the rule
# loses its detailed wires first and follows its new route.
proc antenna_nets {report} {
  set nets {}
  if {[check_antennas -report_file $report] == 0} {
    return $nets
  }
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
      set current [string map [list \\ {}] $name]
    } elseif {[string match *VIOLATED* $line] && $current ni $nets} {
      lappend nets $current
    }
  }
  close $handle
  return $nets
}
set round 0
while {[llength [set violating [antenna_nets $build/eco_antennas_$round.rpt]]] > 0
       && $round < [flow_setting ANTENNA_ITERATIONS 5]} {
  puts "Antenna round $round: $violating"
  global_route -start_incremental
  foreach name $violating {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
      flow_fault "held net $name breaks the antenna rules"
      continue
    }
    dict set touched $name $net
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  repair_antennas $diode_cell -jumper_only
  detailed_route -output_drc $drc_report -verbose 1
  incr round
}

# ----------------------------------------------------------------------------
# Routes handed back
# ----------------------------------------------------------------------------
set handle [open $build/9_eco_routes.tcl.partial w]
puts $handle [list set touched_names [dict keys $touched]]
puts $handle "set routes {}"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $handle [list dict set routes $name [list {} {}]]
  } else {
    puts $handle [list dict set routes $name [list [wire_steps $wire] [wire_print $wire]]]
  }
}
close $handle
file rename -force $build/9_eco_routes.tcl.partial $build/9_eco_routes.tcl

finish_stage
