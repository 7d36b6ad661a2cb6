# ============================================================================
# eco_plan.tcl : ECO edits chosen from the extracted routes
# ============================================================================

source [file dirname [info script]]/open.tcl

open_checkpoint $build/7_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Extraction drops the router's patches from the database in memory, so this
# session only chooses the edits and writes them to a plan. The ECO stage
# makes them on a fresh copy of the routed database.
extract_corner_parasitics $build/7_eco_plan
puts "Timing on the routes, extracted"
report_corner_slacks

proc inst_location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Centre in um of an instance pin
proc pin_location {pin} {
  global dbu
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set plan [open $build/7_eco_plan.tcl.partial w]
puts $plan "# ECO edits chosen by eco_plan.tcl from the extracted routes"

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------
# A level with its own tree rebalances it here, ahead of the hold plan, so
# that hold is chosen against the clocks as they will be.
if {[file exists $level_dir/eco_clock.tcl]} {
  source $level_dir/eco_clock.tcl
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Extraction shows hold misses that repair on the global routes did not see,
# at the top on the PLL control pins (0.8 ns hold to REF_CLK) and the tone
# input registers, in a partition on the grid SRAMs' write pins. Each
# endpoint under the target gets a delay cell of its own in front of its pin.
# The cell is placed at the endpoint, because a delay cell at the driver
# drove a tone buffer data pin through the whole wire at 613 ps of slew,
# against the SRAM's 595 ps. The cell is tried here and grows until the
# target is met, with the other nets as extracted.
# With ECO_HOLD_PORTS set, an output port's endpoint takes its cell at the
# input of the port buffer, so that the register's other loads keep their
# timing. The chip-level
# constraints give each output bus its earliest change, and a capture
# register behind one clock buffer at the chip needed 0.175 ns after
# ctl_clk at the fast corner, where rpt_data left at 0.164 ns (run R35).
set hold_target [flow_setting ECO_HOLD_TARGET 0.10]
set hold_ports  [flow_setting ECO_HOLD_PORTS 0]
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set trials {}

proc endpoint_slack {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return [get_property $port slack_min]
  }
  return [get_property [get_pins $name] slack_min]
}

foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 500 \
                    -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack] {
  set pin   [$path_end pin]
  set name  [get_full_name $pin]
  set slack [expr {[$path_end slack] * 1e9}]
  set port  [get_ports -quiet $name]
  if {$port ne ""} {
    if {!$hold_ports || [get_property $port direction] ne "output"} {
      puts [format "Hold %-40s %7.3f ns, a port, left alone" $name $slack]
      continue
    }
    set port_net [get_nets [[[$block findBTerm $name] getNet] getName]]
    set driver [lindex [get_pins -quiet -of_objects $port_net -filter "direction == output"] 0]
    if {$driver eq "" || ![get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] is_buffer]} {
      puts [format "Hold %-40s %7.3f ns, no port buffer, left alone" $name $slack]
      continue
    }
    set load [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
  } else {
    if {[catch {get_nets -of_objects $pin} net] || $net eq ""} {
      puts [format "Hold %-40s %7.3f ns, no net, left alone" $name $slack]
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      puts [format "Hold %-40s %7.3f ns, driven by a port, left alone" $name $slack]
      continue
    }
    set load $pin
  }
  set location [pin_location $load]
  set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $load] \
    -location $location -buffer_name eco_trial_[llength $trials]]
  lappend trials [list $name $slack [get_full_name $buffer] $location [get_full_name $load]]
}

# Every trial cell still under the target grows one size a round, so that
# timing is updated once a round.
foreach master [lrange $delay_cells 1 end] {
  set short {}
  foreach trial $trials {
    lassign $trial name slack cell
    if {[endpoint_slack $name] < $hold_target} {
      lappend short $cell
    }
  }
  foreach cell $short {
    replace_cell [get_cells $cell] $master
  }
}

foreach trial $trials {
  lassign $trial name slack cell location load
  set master [get_property [get_cells $cell] ref_name]
  puts [format "Hold %-40s %7.3f ns, %-22s %7.3f ns on trial" $name $slack $master \
    [endpoint_slack $name]]
  puts $plan [list eco_hold $load $master $location]
}
set hold_repairs [llength $trials]

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# A clock leaf net that reaches registers far apart breaks sign-off's clock
# slew limit of 150 ps at the typical corner at the far ones (at the top, a
# few clk_ref nets over some 400 um). The far registers of such a net get a
# buffer of their own at their centre.
set slew_target [flow_setting ECO_CLOCK_SLEW_TARGET 0.140]

# Slew of a pin at the typical corner, the worse edge
proc typical_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set scene  [sta::find_scene typ]
  set rise [$vertex slew_scenes_string rise [list $scene] max 0 4]
  set fall [$vertex slew_scenes_string fall [list $scene] max 0 4]
  return [expr {max($rise, $fall)}]
}

set nets {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[typical_slew $pin] > $slew_target} {
    set net [get_full_name [get_nets -of_objects $pin]]
    lappend far($net) [get_full_name $pin]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $far($net) {
    lassign [inst_location [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $far($net)]
  set location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts [format "Clock net %s: %d registers over %.0f ps at the typical corner" \
    $net $count [expr {$slew_target * 1000}]]
  puts $plan [list eco_clock $net $far($net) $location]
}

close $plan
file rename -force $build/7_eco_plan.tcl.partial $build/7_eco_plan.tcl
foreach name {"" _slow _typ _fast} {
  file delete $build/7_eco_plan$name.spef
}
puts [format "ECO plan: %d hold delay cells, %d clock nets split" $hold_repairs [llength $nets]]
