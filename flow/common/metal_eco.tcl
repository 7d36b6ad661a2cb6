# ============================================================================
# metal_eco.tcl : metal-only ECO on spare cells of a final database
# ============================================================================

source [file dirname [info script]]/open.tcl

set start [flow_setting ECO_START]
set plan  [flow_setting ECO_PLAN]
open_checkpoint $start
set block [ord::get_db_block]

# Census of the start, to prove at the end that no cell changed
proc cell_census {} {
  set census {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend census [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $census]
}
set census_before [cell_census]

# Every cell is held where it is.
set statuses {}
foreach inst [$block getInsts] {
  lappend statuses $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
set groups {}
set gates {}
set drives {}
set jumpers {}

proc eco_group {group anchor} {
  dict set ::groups $group $anchor
}
proc eco_gate {group name master inputs} {
  lappend ::gates [list $group $name $master $inputs]
}
proc eco_drive {load source} {
  lappend ::drives [list $load $source]
}
proc eco_jumper {pin} {
  lappend ::jumpers $pin
}
source $plan

proc find_iterm {reference} {
  set slash [string last / $reference]
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $reference 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    error "no cell for $reference"
  }
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $reference"
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spares: every input on a tie net of the clusters, the output open
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_} [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set free 1
  set used_pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr used_pins
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![regexp {^spare_[0-9]+_low_} [$net getName]]} {
        set free 0
      }
    } elseif {$net ne "NULL"} {
      set free 0
    }
  }
  if {$free && $used_pins > 0} {
    lappend spares $inst
  }
}
puts "Free spare cells: [llength $spares]"

# Each gate takes the nearest free spare of its master, from the last gate
# of the list, which drives the register, back to the first.
set taken {}
set mapping {}
foreach gate [lreverse $gates] {
  lassign $gate group name master inputs
  lassign [center [[find_iterm "[dict get $groups $group]/CLK"] getInst]] x y
  set best ""
  set best_distance 0
  foreach inst $spares {
    if {[[$inst getMaster] getName] ne $master || [dict exists $taken [$inst getName]]} {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $master for $name"
  }
  dict set taken [$best getName] $name
  dict set mapping $name $best
  puts [format "Gate %-12s %-15s %-22s %7.1f um from %s" $name $master [$best getName] \
    [microns $best_distance] [dict get $groups $group]]
}

# Source nets resolved before any pin moves
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}
set outputs {}
foreach gate $gates {
  set name [lindex $gate 1]
  set net [odb::dbNet_create $block eco1_$name]
  dict set outputs $name $net
}
proc source_net {reference} {
  set gate [lindex [split $reference /] 0]
  if {[dict exists $::outputs $gate]} {
    return [dict get $::outputs $gate]
  }
  set net [[find_iterm $reference] getNet]
  if {$net eq "NULL"} {
    error "$reference has no net"
  }
  return $net
}
set connections {}
foreach gate $gates {
  lassign $gate group name master inputs
  foreach {pin reference} $inputs {
    lappend connections $name $pin [source_net $reference]
  }
}
set loads {}
foreach drive $drives {
  lassign $drive load reference
  lappend loads [find_iterm $load] [source_net $reference]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# The database refuses to reconnect a dont-touch object, so each spare and
# tie net that the change uses loses the mark first.
global_route -start_incremental

set touched {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

foreach gate $gates {
  set name [lindex $gate 1]
  set inst [dict get $mapping $name]
  $inst setDoNotTouch 0
  set output [output_iterm $inst]
  $output connect [dict get $outputs $name]
  touch [dict get $outputs $name]
}
foreach {name pin net} $connections {
  set iterm [[dict get $mapping $name] findITerm $pin]
  set tie [$iterm getNet]
  $tie setDoNotTouch 0
  touch $tie
  $iterm disconnect
  $iterm connect $net
  touch $net
}
foreach {iterm net} $loads {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Nets routed again for their antenna ratio, with the ratios before
set jumper_nets {}
foreach pin $jumpers {
  set net [[find_iterm $pin] getNet]
  lappend jumper_nets $net
  touch $net
  check_antennas -net [$net getName] -verbose -report_file $build/antenna_[$net getName]_before.rpt
}

puts "ECO plan: [dict size $mapping] spare cells, [dict size $touched] nets to route"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal [flow_setting SIGNAL_LAYERS Metal2-TopMetal1]
foreach {layer adjustment} [flow_setting ROUTE_ADJUSTMENTS {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# A metal-only change adds no diode, so antennas are repaired by jumpers,
# and only where the detailed routes break the rule. Jumpers set on the
# global routes ahead of detailed routing left a pin of a touched net
# without access (DRT-1231).
set diode_cell [flow_setting ANTENNA_CELL sg13g2_antennanp]
set drc_report $build/eco_drc.rpt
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
    touch $net
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  repair_antennas $diode_cell -jumper_only
  detailed_route -output_drc $drc_report -verbose 1
  incr round
}

# Plan as routed: the spare of each gate and every net routed again
set plan_nets [lsort [dict keys $touched]]
set handle [open $build/eco_plan.txt w]
foreach name [dict keys $mapping] {
  puts $handle "gate $name [[dict get $mapping $name] getName]"
}
foreach name $plan_nets {
  puts $handle "net $name"
}
puts $handle "nets [llength $plan_nets]"
close $handle

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
set census_after [cell_census]
if {$census_after ne $census_before} {
  flow_fault "cells were added, removed, moved or resized"
}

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
foreach net $jumper_nets {
  check_antennas -net [$net getName] -verbose -report_file $build/antenna_[$net getName]_after.rpt
}
set antennas [check_antennas -report_file $build/eco_antennas.rpt]
if {$antennas > 0} {
  flow_fault "$antennas nets break the antenna rules"
}
check_legal_placement
check_supplies

finish_stage $build/9_eco.odb
