# ============================================================================
# eco_clock.tcl : npd_top clock groups rebalanced on the extracted routes
# ============================================================================

# The band trees are balanced on placement estimates, and the routes move
# them: in run R19 the north groups came out up to 0.20 ns earlier and the
# tone buffer SRAM of the long delay chain 0.35 ns later than planned, which
# broke the flat skew and the rpt_ready path. Each item is measured here on
# extraction against the target that the tree was built to. An early item
# gets delay cells ahead of its root, and a late one has the delay cells of
# its chain made smaller. The edits are tried in this session and written
# to the plan.
set early_window [flow_setting ECO_CLOCK_EARLY 0.05]
set late_window  [flow_setting ECO_CLOCK_LATE 0.25]

proc nominal_arrival {pin} {
  set late  [clock_pin_arrival $pin clk_main slow max]
  set early [clock_pin_arrival $pin clk_main slow min]
  if {$late eq "" || $early eq ""} {
    flow_fault "clk_main does not reach [get_full_name $pin]"
    return 0.0
  }
  return [expr {($late + $early) / 2}]
}

proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [nominal_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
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

# Delay cells of the balance, smallest first, with their slow delays
set delay_steps {sg13g2_buf_2 0.12 sg13g2_dlygate4sd1_1 0.22 sg13g2_dlygate4sd2_1 0.40 sg13g2_dlygate4sd3_1 0.58}
array set step_delay $delay_steps

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------
# As in clock_tree.tcl: the partition pins' arrival plus the middle of the
# partition's own clock paths from its slow view.
set corr_pins [get_pins -of_objects [get_cells -quiet u_corr*] -filter "name == clk"]
if {[llength $corr_pins] != 4} {
  flow_fault "found [llength $corr_pins] partition clock pins, not 4"
}
set bounds {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set value ""
  foreach lib [flow_setting EXTRA_LIBS_SLOW] {
    if {[file tail $lib] eq "npd_corr_slow.lib"} {
      set handle [open $lib]
      set pattern [string cat "timing_type : $type;" {\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
      regexp $pattern [read $handle] -> value
      close $handle
    }
  }
  if {$value eq ""} {
    flow_fault "no $type in the partition's slow view"
    set value 0.0
  }
  lappend bounds $value
}
set pin_arrival [mean_arrival $corr_pins]
set clock_target [expr {$pin_arrival + ([lindex $bounds 0] + [lindex $bounds 1]) / 2}]
puts [format "Clock balance: partition pins at %.3f ns, clock paths %.3f to %.3f ns, target %.3f ns" \
  $pin_arrival {*}$bounds $clock_target]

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

# Delay cells in the chain that ends at a root input, nearest first
proc delay_chain {root} {
  global step_delay
  set chain {}
  set pin $root
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![string match clock_delay_* [get_full_name $cell]] || ![info exists step_delay($master)]} {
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
# Every edit is measured before the next. An early item takes the largest
# delay cell that leaves it no later than half a buffer past the target. A
# late item has its chain's largest delay cell made one size smaller while
# that leaves it inside the early window, until it is within half a buffer.
set settle [expr {$step_delay(sg13g2_buf_2) / 2}]
set masters [lmap {master delay} $delay_steps {set master}]
set clock_edits 0
foreach item $clock_items {
  lassign $item label root sinks
  set before [mean_arrival $sinks]
  set reached $before

  if {$clock_target - $reached > $early_window} {
    set location [pin_location $root]
    foreach master [lreverse $masters] {
      while {$step_delay($master) <= $clock_target - $reached + $settle} {
        insert_buffer -buffer_cell $master -load_pins [list $root] -location $location \
          -buffer_name eco_clock_trial_$clock_edits
        puts $plan [list eco_clock_delay [get_full_name $root] $master $location]
        incr clock_edits
        set reached [mean_arrival $sinks]
      }
    }
  }

  if {$reached - $clock_target > $late_window} {
    set tried {}
    while {$reached - $clock_target > $settle} {
      set candidates {}
      foreach cell [delay_chain $root] {
        set master [get_property [get_cells $cell] ref_name]
        set index [lsearch $masters $master]
        if {$index > 0 && [list $cell $master] ni $tried} {
          lappend candidates [list $cell $master $step_delay($master) [lindex $masters [expr {$index - 1}]]]
        }
      }
      if {[llength $candidates] == 0} {
        break
      }
      lassign [lindex [lsort -real -decreasing -index 2 $candidates] 0] cell master delay smaller
      lappend tried [list $cell $master]
      replace_cell [get_cells $cell] $smaller
      set trial [mean_arrival $sinks]
      if {$clock_target - $trial > $early_window} {
        replace_cell [get_cells $cell] $master
        continue
      }
      puts $plan [list eco_clock_swap $cell $smaller]
      incr clock_edits
      set reached $trial
    }
  }
  lappend clock_result $label $sinks $before
}

puts "Clock balance on extraction, slow corner, nominal (ns)"
puts [format "  %-20s %5s %8s %8s %8s" item sinks before after target]
foreach {label sinks reached} $clock_result {
  puts [format "  %-20s %5d %8.3f %8.3f %8.3f" $label [llength $sinks] $reached [mean_arrival $sinks] $clock_target]
}
puts "Clock balance: $clock_edits edits"
