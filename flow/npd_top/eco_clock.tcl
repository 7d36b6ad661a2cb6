# ============================================================================
# eco_clock.tcl : npd_top clock groups rebalanced on the extracted routes
# ============================================================================

# The band trees are balanced on placement estimates, and the routes move
# them. Each item is measured here on extraction at the slow and the fast
# corner against the target of that corner. Skew is judged at the slow
# corner, so the slow offset decides an edit: an early item gets buffer
# stages ahead of its root, and a late one has stages of its balance chain
# taken out. The fast offset, scaled by the ratio of the two targets, is a
# guard: no edit may push it outside the guard band. The edits are tried in
# this session and written to the plan.
# A late window of 0.25 ns left three south groups and u_tbuf1 0.19 to
# 0.23 ns late, which set the derated skew at 0.682 ns (run R33). The tone
# buffer's SRAM clock reads 0.2 ns late at slow and on target at fast, so a
# guard band of 0.05 ns would keep it late, and the fast corner's skew of
# 0.25 ns leaves room for 0.15.
set early_window [flow_setting ECO_CLOCK_EARLY 0.05]
set late_window  [flow_setting ECO_CLOCK_LATE 0.10]
set fast_guard   [flow_setting ECO_CLOCK_FAST_GUARD 0.15]
set corners {slow fast}

proc nominal_arrival {pin corner} {
  set late  [clock_pin_arrival $pin clk_main $corner max]
  set early [clock_pin_arrival $pin clk_main $corner min]
  if {$late eq "" || $early eq ""} {
    flow_fault "clk_main does not reach [get_full_name $pin] at $corner"
    return 0.0
  }
  return [expr {($late + $early) / 2}]
}

proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [nominal_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Offsets from the targets at both corners, positive when late. The fast
# offset is scaled to the slow target.
proc offsets {pins} {
  global corners clock_target
  return [lmap corner $corners {expr {([mean_arrival $pins $corner] - $clock_target($corner)) \
    * $clock_target(slow) / $clock_target($corner)}}]
}

# Clock pins below a buffer, through buffers
proc tree_sinks {buffer} {
  set sinks {}
  set pending [list [get_pins $buffer/X]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending driver]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      if {[$load is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $load]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend pending [get_pins [get_full_name $cell]/X]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# Stage cell of the balance chains, as in clock_tree.tcl
set stage_cell  sg13g2_buf_2
set stage_delay 0.12

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------
set corr_pins [get_pins -of_objects [get_cells -quiet u_corr*] -filter "name == clk"]
if {[llength $corr_pins] != 4} {
  flow_fault "found [llength $corr_pins] partition clock pins, not 4"
}
# The partition's own mean clock latency, from its routed netlist and
# extraction, with the slew that the top's tree gives its clock pins. The
# views' clock tree paths assume an ideal edge at the pin, and with 0.10 ns
# of slew there the mean came out 0.05 ns later (run R23).
set corr_dir ""
foreach lib [flow_setting EXTRA_LIBS_SLOW] {
  if {[file tail $lib] eq "npd_corr_slow.lib"} {
    set corr_dir [file dirname $lib]
  }
}
sta::worst_slack_cmd max
set corr_slew(slow) [get_property [lindex $corr_pins 0] slew_max_rise]
set corr_slew(fast) [get_property [lindex $corr_pins 0] slew_min_rise]
foreach corner $corners {
  set latency ""
  if {[catch {exec env CORNER=$corner CORR_NETLIST=$corr_dir/npd_corr.v \
      CORR_SPEF=$corr_dir/8_final_$corner.spef CORR_CLOCK_SLEW=$corr_slew($corner) \
      sta -no_init -no_splash -exit $level_dir/partition_clock.tcl 2>@1} output]} {
    flow_fault "partition clock latency at $corner: [lindex [split $output \n] end]"
  }
  regexp {PARTITION CLOCK \S+ ([0-9.]+) ns} $output -> latency
  if {$latency eq ""} {
    flow_fault "no partition clock latency at $corner"
    set latency 0.0
  }
  set pin_arrival [mean_arrival $corr_pins $corner]
  set clock_target($corner) [expr {$pin_arrival + $latency}]
  puts [format "Clock balance, %s: partition pins at %.3f ns with %.3f ns slew, mean latency inside %.3f ns, target %.3f ns" \
    $corner $pin_arrival $corr_slew($corner) $latency $clock_target($corner)]
}

# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------
# Register groups, tone buffer SRAMs and the two forwarded clock branches,
# each {label root_input_pin sinks}
set clock_items {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(south|cross|north)_group_\d+$} $name]} {
    lappend clock_items [list $name [get_pins $name/A] [tree_sinks $name]]
  } elseif {[regexp {^u_tbuf\d_clock$} $name]} {
    lappend clock_items [list $name [get_pins $name/A] [tree_sinks $name]]
  }
}
foreach port {fe_clk ctl_clk} {
  set net [get_nets [[[$block findBTerm $port] getNet] getName]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set root [get_pins ${port}_branch_1/A]
  lappend clock_items [list $port $root [list $driver]]
}

# Balance stages in the chain that ends at a root input, nearest first
proc stage_chain {root} {
  global stage_cell
  set chain {}
  set pin $root
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(eco_)?clock_stage_} [get_full_name $cell]] || [get_property $cell ref_name] ne $stage_cell} {
      break
    }
    lappend chain [get_full_name $cell]
    set pin [get_pins [get_full_name $cell]/A]
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Every edit is measured at both corners before the next. An item more
# than the early window early at the slow corner takes stages while it
# stays below half a stage past the target. One more than the late window
# late loses stages while it stays more than half a stage late. Neither may
# leave the scaled fast offset outside the guard band.
set settle [expr {$stage_delay / 2}]
set clock_edits 0
set clock_result {}
foreach item $clock_items {
  lassign $item label root sinks
  set before [offsets $sinks]
  set reached $before

  while {[lindex $reached 0] < -$early_window} {
    set location [pin_location $root]
    set buffer [insert_buffer -buffer_cell $stage_cell -load_pins [list $root] -location $location \
      -buffer_name eco_clock_trial_$clock_edits]
    set trial [offsets $sinks]
    if {[lindex $trial 0] > $settle || [lindex $trial 1] > $fast_guard} {
      set input_net  [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
      set output_net [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
      disconnect_pin $output_net $root
      connect_pin $input_net $root
      delete_instance $buffer
      delete_net $output_net
      break
    }
    puts $plan [list eco_clock_stage [get_full_name $root] $stage_cell $location]
    incr clock_edits
    set reached $trial
  }

  if {[lindex $reached 0] > $late_window} {
    while {[lindex $reached 0] > $settle} {
      set chain [stage_chain $root]
      if {[llength $chain] == 0} {
        break
      }
      set cell [lindex $chain 0]
      set input_net  [get_nets -of_objects [get_pins $cell/A]]
      set output_net [get_nets -of_objects [get_pins $cell/X]]
      set loads [get_pins -of_objects $output_net -filter "direction == input"]
      foreach load $loads {
        disconnect_pin $output_net $load
        connect_pin $input_net $load
      }
      set trial [offsets $sinks]
      if {[lindex $trial 0] < -$early_window || [lindex $trial 1] < -$fast_guard} {
        foreach load $loads {
          disconnect_pin $input_net $load
          connect_pin $output_net $load
        }
        break
      }
      delete_instance [get_cells $cell]
      delete_net $output_net
      puts $plan [list eco_clock_remove $cell]
      incr clock_edits
      set reached $trial
    }
  }
  lappend clock_result $label $sinks $before
}

puts "Clock balance on extraction, nominal, offsets from the targets, fast scaled to slow (ns)"
puts [format "  %-20s %5s %8s %8s %8s %8s" item sinks "slow" "fast" "slow" "fast"]
puts [format "  %-20s %5s %17s %17s" "" "" before after]
foreach {label sinks before} $clock_result {
  puts [format "  %-20s %5d %8.3f %8.3f %8.3f %8.3f" $label [llength $sinks] {*}$before {*}[offsets $sinks]]
}
puts "Clock balance: $clock_edits edits"
