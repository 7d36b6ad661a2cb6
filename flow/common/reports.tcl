# ============================================================================
# reports.tcl : stage reports and the flow's gate checks
# ============================================================================

# Every failed gate check is collected here. finish_stage then writes the
# checkpoint under a .failed name, for inspection, and exits non-zero, so that
# make never takes a faulty database for a finished stage.
set ::flow_faults {}

proc flow_fault {message} {
  puts "FLOW FAULT: $message"
  lappend ::flow_faults $message
}

proc finish_stage {{checkpoint ""}} {
  if {[llength $::flow_faults] > 0} {
    puts "FLOW FAULTS: [llength $::flow_faults]"
    if {$checkpoint ne ""} {
      write_db [file rootname $checkpoint].failed.odb
    }
    exit 1
  }
  puts "FLOW CHECKS CLEAN"
  if {$checkpoint ne ""} {
    write_db $checkpoint.partial
    file rename -force $checkpoint.partial $checkpoint
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC is read with its messages captured, so that a name that matches
# nothing fails the stage instead of leaving a silent gap.
proc read_constraints {sdc} {
  tee -quiet -variable messages [list read_sdc $sdc]
  puts $messages
  foreach line [split $messages "\n"] {
    if {[regexp {STA-[0-9]+\].*(not found|no valid objects)} $line]} {
      flow_fault "constraint matches nothing: $line"
    }
  }
}

# A level may excuse named objects (CHECK_SETUP_EXCUSED), such as an input
# bounded by set_max_delay alone or a clock output port. A warning counts
# only while it lists an object that is not excused.
proc check_constraints {} {
  tee -quiet -variable messages {check_setup -verbose}
  puts $messages
  set excused [flow_setting CHECK_SETUP_EXCUSED]
  set open 0
  set items -1
  foreach line [split $messages "\n"] {
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    if {[string match "Warning:*" $item]} {
      if {$items == 0} {
        incr open
      }
      set items 0
      continue
    }
    if {$items < 0 || $item ni $excused} {
      incr open
    }
    incr items
  }
  if {$items == 0} {
    incr open
  }
  if {$open > 0} {
    flow_fault "check_setup is not clean"
  }
}

# ----------------------------------------------------------------------------
# Macros and supplies
# ----------------------------------------------------------------------------

proc block_instances {} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
    }
  }
  return $blocks
}

# A macro's supply pin counts as reached when a grid via lands on one of its
# shapes.
proc supply_pin_reached {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set shapes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend shapes [$layer getName] $rect
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      # A strap that ends on the pin in its own layer reaches it too
      if {![$box isVia]} {
        set bottom [[$box getTechLayer] getName]
      } else {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
      }
      foreach {layer rect} $shapes {
        if {$layer eq $bottom && [$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax]
            && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [block_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      flow_fault "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fault "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      flow_fault "macro $name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        flow_fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  puts "Macros checked: [llength $macros]"
}

# Before placement only the grid and the macros are judged, since cells off
# the rows have no rail yet.
proc check_supplies {{placed 1}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        incr open
        if {$open <= 20} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    flow_fault "$open supply pins are not on a supply net"
  }
  foreach inst [block_instances] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && ![supply_pin_reached $iterm]} {
        flow_fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      continue
    }
    set options [expr {$placed ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
      flow_fault "power grid of [$net getName]: $message"
    }
  }
}

proc check_legal_placement {} {
  set failed [catch {tee -quiet -variable messages {check_placement -verbose}}]
  puts $messages
  if {$failed} {
    flow_fault "placement is not legal"
  }
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# Standard-cell area without fill, decap and taps, in um2
proc logic_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
      continue
    }
    if {[string match *decap* [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Rows cover the core less the macros and their halos, since the halos are
# cut out of the rows.
proc row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return $area
}

proc report_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr cells
    }
  }
  set logic [logic_area]
  set rows [row_area]
  puts [format "%-34s %12d" "standard cells" $cells]
  puts [format "%-34s %12.0f um2" "standard-cell area" $logic]
  puts [format "%-34s %12.0f um2" "core area" [expr {[microns [$core dx]] * [microns [$core dy]]}]]
  puts [format "%-34s %12.0f um2" "core less macros and halos" $rows]
  puts [format "%-34s %12.1f %%" "partition utilization" [expr {100.0 * $logic / $rows}]]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

proc report_timing_summary {{paths 10}} {
  report_worst_slack -max -digits 3
  report_wns -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout input_pins} -digits 3
}

# Distance from each macro output pin to the cells it drives
proc report_macro_output_wires {} {
  puts [format "%-56s %6s %10s %10s" macro loads "mean (um)" "worst (um)"]
  foreach inst [block_instances] {
    set count 0
    set total 0.0
    set worst 0.0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        lassign [$load getAvgXY] found load_x load_y
        set distance [microns [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]]
        set total [expr {$total + $distance}]
        set worst [expr {max($worst, $distance)}]
        incr count
      }
    }
    puts [format "%-56s %6d %10.1f %10.1f" [$inst getName] $count [expr {$total / max($count, 1)}] $worst]
  }
}

# Where each unit's cells lie, by the first levels of their instance path
proc report_unit_centroids {{depth 2}} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set path [split [$inst getName] .]
    if {[llength $path] <= 1} {
      continue
    }
    set unit [join [lrange $path 0 [expr {min($depth, [llength $path] - 1) - 1}]] .]
    lassign [$inst getLocation] x y
    if {![info exists count($unit)]} {
      set count($unit) 0
      set sum_x($unit) 0.0
      set sum_y($unit) 0.0
    }
    incr count($unit)
    set sum_x($unit) [expr {$sum_x($unit) + [microns $x]}]
    set sum_y($unit) [expr {$sum_y($unit) + [microns $y]}]
  }
  puts [format "%-40s %8s %10s %10s" unit cells "x (um)" "y (um)"]
  foreach unit [lsort [array names count]] {
    puts [format "%-40s %8d %10.1f %10.1f" $unit $count($unit) \
      [expr {$sum_x($unit) / $count($unit)}] [expr {$sum_y($unit) / $count($unit)}]]
  }
}

# ----------------------------------------------------------------------------
# Timing by corner
# ----------------------------------------------------------------------------

# Worst slack and total negative slack of setup and hold at each loaded
# corner, in ns
proc report_corner_slacks {} {
  puts [format "%-8s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    }
    puts [format "%-8s %10.3f %10.3f %10.3f %10.3f" $name {*}$figures]
  }
}

proc worst_corner_slack {side} {
  set worst ""
  foreach name [sta::scenes] {
    set slack [expr {[sta::worst_slack_scene [sta::find_scene $name] $side] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Arrival of the clock's rising edge at a pin, in ns: the latest (max) or
# the earliest (min) at one corner, empty if the edge does not reach it
proc clock_pin_arrival {pin clock corner side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock} [$path tag] -> scene name edge]} {
      continue
    }
    if {$scene ne $corner || $name ne $clock || $edge ne "^"} {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# The clock gate or port that a clock pin hangs from, through buffers and
# inverters
proc clock_branch {pin} {
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return unconnected
    }
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      return [get_full_name [lindex $port 0]]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return undriven
    }
    set inst [get_cells -of_objects [lindex $driver 0]]
    set cell [get_lib_cells -of_objects $inst]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return [get_full_name $inst]
    }
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
}

# Insertion and skew of one clock at one corner, over every register and
# macro clock pin that it reaches. Insertion is the latest late-derated
# arrival, skew the spread of the nominal arrivals, taken halfway between
# the early and the late one. Both count from the clock's source pin, and
# each branch and the macros are listed apart. The advance is how far the
# earliest macro clock pin leads the registers' mean. Returns
# {insertion skew advance}.
proc report_clock_arrivals {clock corner} {
  sta::worst_slack_cmd max
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set origin [clock_pin_arrival $source $clock $corner max]
  if {$origin eq ""} {
    set origin 0.0
  }
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set late [clock_pin_arrival $pin $clock $corner max]
    set early [clock_pin_arrival $pin $clock $corner min]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set group [clock_branch $pin]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set group "$group (macros)"
    }
    dict lappend groups $group [list [expr {$late - $origin}] [expr {($late + $early) / 2 - $origin}] \
      [get_full_name $pin]]
    dict lappend groups all [list [expr {$late - $origin}] [expr {($late + $early) / 2 - $origin}] \
      [get_full_name $pin]]
  }
  if {![dict exists $groups all]} {
    flow_fault "clock $clock reaches no register at corner $corner"
    return {0 0 0}
  }
  puts "Clock $clock at corner $corner, from [get_full_name $source] (arrival there [format %.3f $origin] ns)"
  puts [format "  %-44s %6s %8s %8s %8s %8s %8s" branch sinks earliest latest mean spread "late max"]
  foreach group [concat [lsort [dict keys [dict remove $groups all]]] all] {
    set nominal [lsort -real [lmap sink [dict get $groups $group] {lindex $sink 1}]]
    set late [tcl::mathfunc::max {*}[lmap sink [dict get $groups $group] {lindex $sink 0}]]
    set mean [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]
    puts [format "  %-44s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $group [llength $nominal] [lindex $nominal 0] \
      [lindex $nominal end] $mean [expr {[lindex $nominal end] - [lindex $nominal 0]}] $late]
  }
  set sinks [lsort -real -index 1 [dict get $groups all]]
  set insertion [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 0}]]
  set skew [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]
  puts [format "  earliest %s, latest %s" [lindex $sinks 0 2] [lindex $sinks end 2]]

  set registers {}
  set macros {}
  dict for {group members} $groups {
    if {$group eq "all"} {
      continue
    }
    foreach sink $members {
      if {[string match "* (macros)" $group]} {
        lappend macros [lindex $sink 1]
      } else {
        lappend registers [lindex $sink 1]
      }
    }
  }
  set advance 0.0
  if {[llength $registers] && [llength $macros]} {
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set advance [expr {$mean - [tcl::mathfunc::min {*}$macros]}]
    puts [format "  macro clock pins from %+.3f to %+.3f ns against the registers' mean %.3f ns" \
      [expr {[tcl::mathfunc::min {*}$macros] - $mean}] [expr {[tcl::mathfunc::max {*}$macros] - $mean}] $mean]
  }
  puts [format "CLOCK %s %s insertion %.3f ns skew %.3f ns macro advance %.3f ns" $clock $corner \
    $insertion $skew $advance]
  return [list $insertion $skew $advance]
}

# Insertion and skew held to the level's budgets, where it sets them
proc check_clock_budget {clock corner} {
  lassign [report_clock_arrivals $clock $corner] insertion skew advance
  set limit [flow_setting CLOCK_INSERTION_LIMIT]
  if {$limit ne "" && $insertion > $limit} {
    flow_fault [format "clock %s insertion %.3f ns over %.2f ns" $clock $insertion $limit]
  }
  set limit [flow_setting CLOCK_SKEW_LIMIT]
  if {$limit ne "" && $skew > $limit} {
    flow_fault [format "clock %s skew %.3f ns over %.2f ns" $clock $skew $limit]
  }
  set limit [flow_setting MACRO_CLOCK_ADVANCE_LIMIT]
  if {$limit ne "" && $advance > $limit} {
    flow_fault [format "clock %s reaches a macro %.3f ns ahead of its registers, over %.2f ns" \
      $clock $advance $limit]
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extracts the routed wires once, writes the nominal SPEF and one copy for
# each corner with its capacitance scale, and reads each copy into its
# corner. The database keeps no wires of the router's patches afterwards.
proc extract_corner_parasitics {base} {
  set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  write_spef $base.spef
  set handle [open $base.spef]
  set nominal [read $handle]
  close $handle
  foreach name {slow typ fast} {
    set scaled $nominal
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $::capacitance_scale($name) PF" scaled]} {
      error "$base.spef has no *C_UNIT 1 PF line"
    }
    set handle [open ${base}_$name.spef w]
    puts -nonewline $handle $scaled
    close $handle
  }
  read_corner_parasitics $base
}

# Reads each loaded corner's SPEF copy, or the one corner's in a session of
# one corner
proc read_corner_parasitics {base} {
  set scenes [sta::scenes]
  if {[llength $scenes] > 1} {
    foreach name $scenes {
      read_spef -corner $name ${base}_$name.spef
    }
  } else {
    read_spef ${base}_$::corner.spef
  }
}

