# ============================================================================
# metal_eco.tcl : metal-only ECO on spare cells of a final database
# ============================================================================

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_wires.tcl

set start [flow_setting ECO_START]
set plan  [flow_setting ECO_PLAN]
open_checkpoint $start
set block [ord::get_db_block]

# Census of the start, to prove at the end that no cell changed
set census_before [cell_census]

# Every cell is held where it is.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
set groups {}
set gates {}
set drives {}
set jumpers {}
set releases {}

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
proc eco_release {net} {
  lappend ::releases $net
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

# Nets whose wires block a spare's pin
foreach name $releases {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name to release"
  }
  touch $net
}

puts "ECO plan: [dict size $mapping] spare cells, [dict size $touched] nets to route"

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ----------------------------------------------------------------------------
# Hand-over to the routing session
# ----------------------------------------------------------------------------
# The router runs in a scratch session on a DEF copy of this database, with
# every other net held, and this database takes the routes it returns.
set handle [open $build/9_eco_state.tcl w]
puts $handle [list set census_before $census_before]
puts $handle [list set locked $locked]
puts $handle [list set touched_names [dict keys $touched]]
puts $handle [list set jumper_names [lmap net $jumper_nets {$net getName}]]
puts $handle [list set mapping_names [dict map {name inst} $mapping {$inst getName}]]
close $handle

write_def $build/9_eco_patched.def
finish_stage $build/9_eco_patched.odb
