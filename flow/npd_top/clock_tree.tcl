# ============================================================================
# clock_tree.tcl : npd_top trunk, H, branches and reference tree
# ============================================================================

set block [ord::get_db_block]
set trunk_cell  [flow_setting CTS_ROOT_BUFFER sg13g2_buf_16]
set branch_cell [flow_setting CTS_BUFFERS sg13g2_buf_8]

proc um_of {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_centre {box} {
  return [list [um_of [expr {([$box xMin] + [$box xMax]) / 2}]] [um_of [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_location {pin} {
  return [box_centre [[sta::sta_to_db_pin $pin] getBBox]]
}

# An instance moved to a point in um, to be legalized later
proc move_inst {cell x y} {
  set inst [sta::sta_to_db_inst $cell]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc port_location {name} {
  return [box_centre [[[ord::get_db_block] findBTerm $name] getBBox]]
}

# Net of a pin or a port
proc load_net {load} {
  if {[string match *_Port $load]} {
    return [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $load]] getNet] getName]]
  }
  return [get_nets -of_objects $load]
}

# Buffer inserted ahead of some loads of one net, at a point in um. The
# tool appends a number to the names, so the new instance is found as the
# loads' driver. Returns its name.
proc add_buffer {name cell loads x y} {
  insert_buffer -buffer_cell $cell -net [load_net [lindex $loads 0]] -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  set driver [get_pins -of_objects [load_net [lindex $loads 0]] -filter "direction == output"]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
  $inst rename $name
  set net [[$inst findITerm X] getNet]
  if {[$net getBTermCount] == 0} {
    $net rename ${name}_clk
  }
  return $name
}

# Buffers at each point in turn, from the far end, each driving the last
# one's input. Returns the buffer at the first point.
proc add_chain {name cell loads points} {
  set index [llength $points]
  foreach point [lreverse $points] {
    set buffer [add_buffer ${name}_$index $cell $loads {*}$point]
    set loads [get_pins $buffer/A]
    incr index -1
  }
  return $buffer
}

# Points spaced at most step um apart from one point to another, both ends
# excluded
proc points_between {x0 y0 x1 y1 step} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $step))}]
  set points {}
  for {set i 1} {$i < $count} {incr i} {
    lappend points [list [expr {$x0 + ($x1 - $x0) * $i / $count}] [expr {$y0 + ($y1 - $y0) * $i / $count}]]
  }
  return $points
}

proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc extent {pins} {
  set xs [lmap pin $pins {lindex [pin_location $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_location $pin] 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $width $height]
}

# Sinks split into at most count groups: the group that spans most is cut
# in halves across its longer side while it spans over extent um.
proc split_groups {pins count extent} {
  set groups [list $pins]
  while {[llength $groups] < $count} {
    set widest -1
    set widest_span 0.0
    set index 0
    foreach group $groups {
      set span [tcl::mathfunc::max {*}[extent $group]]
      if {$span > $widest_span && [llength $group] >= 16} {
        set widest $index
        set widest_span $span
      }
      incr index
    }
    if {$widest < 0 || $widest_span <= $extent} {
      break
    }
    set group [lindex $groups $widest]
    lassign [extent $group] width height
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap pin $group {list $pin [lindex [pin_location $pin] $axis]}]]
    set half [expr {[llength $sorted] / 2}]
    set groups [lreplace $groups $widest $widest \
      [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}] \
      [lmap item [lrange $sorted $half end] {lindex $item 0}]]
  }
  return $groups
}

# One root buffer for each group of sinks, at its centre, fed from a node
# through buffers at most step um apart. Returns the feeds' input pins.
# Each root is listed in group_roots with its sinks.
proc feed_groups {name pins count node_x node_y extent step} {
  global group_roots trunk_cell branch_cell
  set feeds {}
  set index 0
  foreach group [split_groups $pins $count $extent] {
    lassign [centroid $group] x y
    set root [add_buffer ${name}_group_$index $trunk_cell $group $x $y]
    lappend group_roots $root $group
    set points [points_between $node_x $node_y $x $y $step]
    if {[llength $points] > 0} {
      set root [add_chain ${name}_feed_$index $branch_cell [get_pins $root/A] $points]
    }
    lappend feeds $root/A
    puts [format "  group %-24s %5d sinks at %8.2f %8.2f, %d feed buffers" ${name}_group_$index \
      [llength $group] $x $y [llength $points]]
    incr index
  }
  return $feeds
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
set partitions {}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] eq "npd_corr"} {
    lappend partitions [$inst getName]
  }
}
set south_partitions {}
set north_partitions {}
set south_top  ""
set north_base ""
set west_edge  ""
set east_edge  ""
set north_top  ""
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  lassign [pin_location [get_pins $name/clk]] pin_x pin_y
  set partition_pin($name) [list $pin_x $pin_y]
  if {$pin_x < [um_of [$box xMax]] - 1.0} {
    set east_edge [um_of [$box xMin]]
  } else {
    set west_edge [um_of [$box xMax]]
  }
  lappend partition_y($name) [um_of [$box yMin]] [um_of [$box yMax]]
}
set bottoms [lsort -real [lmap name $partitions {lindex $partition_y($name) 0}]]
set tops    [lsort -real [lmap name $partitions {lindex $partition_y($name) 1}]]
set mouth_y   [lindex $bottoms 0]
set south_top [lindex $tops 0]
set north_base [lindex $bottoms end]
set north_top [lindex $tops end]
set centre_x  [expr {($west_edge + $east_edge) / 2}]
set cross_y   [expr {($south_top + $north_base) / 2}]
foreach name $partitions {
  if {[lindex $partition_y($name) 0] < $cross_y} {
    lappend south_partitions $name
  } else {
    lappend north_partitions $name
  }
}

set pll [$block findInst u_pll]
set keepout_top [expr {[um_of [[$pll getBBox] yMax]] + 30.0}]
lassign [pin_location [get_pins u_pll/CLK_OUT]] clock_out_x clock_out_y

puts "Clock tree geometry (um)"
puts [format "  %-36s %9.2f" "central channel centre line" $centre_x]
puts [format "  %-36s %9.2f" "channel mouth" $mouth_y]
puts [format "  %-36s %9.2f" "channel cross" $cross_y]
puts [format "  %-36s %9.2f" "north band" $north_top]
foreach name $partitions {
  puts [format "  %-36s %9.2f %9.2f" "$name/clk" {*}$partition_pin($name)]
}

# ----------------------------------------------------------------------------
# Main clock sinks by band
# ----------------------------------------------------------------------------
# Every load of the PLL output other than the partitions is a sink of the
# top's own trees: registers and the tone buffer SRAMs. Each band takes the
# sinks nearest to it in y.
set sinks(south) {}
set sinks(cross) {}
set sinks(north) {}
set south_limit [expr {($mouth_y + $cross_y) / 2}]
set north_limit [expr {($cross_y + $north_top) / 2}]
set srams {}
set clock_net [get_nets -of_objects [get_pins u_pll/CLK_OUT]]
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {$inst in $partitions} {
    continue
  }
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]} {
    continue
  }
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend srams $pin
    continue
  }
  lassign [pin_location $pin] x y
  if {$y < $south_limit} {
    lappend sinks(south) $pin
  } elseif {$y < $north_limit} {
    lappend sinks(cross) $pin
  } else {
    lappend sinks(north) $pin
  }
}

# The clock output ports hang on the PLL output directly or through port
# buffers. The load on the PLL output that leads to each is its branch end.
proc port_branch_end {port clock_net} {
  set net [load_net [get_ports $port]]
  set end [get_ports $port]
  while {[get_full_name $net] ne [get_full_name $clock_net]} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {$driver eq "" || ![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      flow_fault "$port is not a buffered copy of the main clock"
      return $end
    }
    set end [get_pins [get_full_name $cell]/A]
    set net [get_nets -of_objects $end]
  }
  return $end
}
set fe_end  [port_branch_end fe_clk $clock_net]
set ctl_end [port_branch_end ctl_clk $clock_net]
foreach band {south cross north} {
  puts [format "Band %-6s %5d register sinks" $band [llength $sinks($band)]]
}

# ----------------------------------------------------------------------------
# Main trunk and H
# ----------------------------------------------------------------------------
# Built from the far ends back to the PLL. Trunk buffers stand at most
# trunk_step um apart on the channel's centre line.
set trunk_step 260.0

# H: one tap level with each pair of partition pins, fed through equal arms
# from the cross
set arm_roots {}
foreach side {south north} {
  set names [set ${side}_partitions]
  set tap_y [lindex $partition_pin([lindex $names 0]) 1]
  set loads [get_pins [lmap name $names {string cat $name /clk}]]
  set points [concat [list [list $centre_x [expr {$cross_y + ($tap_y > $cross_y ? 6.0 : -6.0)}]]] \
    [points_between $centre_x $cross_y $centre_x $tap_y $trunk_step] [list [list $centre_x $tap_y]]]
  lappend arm_roots [add_chain h_$side $trunk_cell $loads $points]
}

# Groups of sinks, each with a root buffer that the tree builder starts
# from. The roots are of the trunk's cell, since the builder skips a net that
# one of its own buffers already drives. The tone buffer SRAMs are fed apart
# from the registers and are balanced on their own.
# Each band node drives eight loads at most: its groups, and in the south
# band the two SRAMs too.
set group_extent [flow_setting CLOCK_GROUP_EXTENT 250]
set group_count(south) 6
set group_count(cross) 8
set group_count(north) 8
set group_roots {}
set north_node_y [expr {$north_top + 20.0}]
set node_at(south) [list $centre_x [expr {$mouth_y - 12.0}]]
set node_at(cross) [list $centre_x [expr {$cross_y - 6.0}]]
set node_at(north) [list $centre_x [expr {$north_node_y + 6.0}]]
foreach band {south cross north} {
  puts "Band $band"
  set band_feeds($band) [feed_groups $band $sinks($band) $group_count($band) {*}$node_at($band) \
    $group_extent $trunk_step]
}
set sram_feeds {}
foreach pin $srams {
  set name [lindex [split [get_full_name $pin] .] 0]_clock
  lassign [pin_location $pin] x y
  set feed [add_buffer $name $branch_cell [list $pin] $x [expr {$y + 6.0}]]
  set points [points_between {*}$node_at(south) $x $y $trunk_step]
  if {[llength $points] > 0} {
    set feed [add_chain ${name}_feed $branch_cell [get_pins $feed/A] $points]
  }
  lappend sram_feeds $feed/A
  lappend sram_roots $name $pin
}
set band_node(south) [add_buffer south_node $trunk_cell [get_pins [concat $band_feeds(south) $sram_feeds]] \
  {*}$node_at(south)]
foreach band {cross north} {
  set band_node($band) [add_buffer ${band}_band_node $trunk_cell [get_pins $band_feeds($band)] {*}$node_at($band)]
}

# ctl_clk: its own branch from the north node to the port
lassign [port_location ctl_clk] port_x port_y
set ctl_points [concat [list [list $centre_x $north_node_y]] \
  [points_between $centre_x $north_node_y $port_x [expr {$port_y - 4.0}] $trunk_step] \
  [list [list $port_x [expr {$port_y - 4.0}]]]]
set ctl_root [add_chain ctl_clk_branch $branch_cell $ctl_end $ctl_points]

# North node and the trunk from the cross to it
set north_node [add_buffer north_node $trunk_cell [get_pins [list $band_node(north)/A $ctl_root/A]] \
  $centre_x $north_node_y]
set north_trunk [add_chain north_trunk $trunk_cell [get_pins $north_node/A] \
  [concat [list [list $centre_x [expr {$cross_y + 12.0}]]] \
    [points_between $centre_x $cross_y $centre_x $north_node_y $trunk_step]]]

# Cross node, and the trunk from the mouth up to it
set cross_loads [get_pins [concat [lmap buffer $arm_roots {string cat $buffer /A}] \
  $band_node(cross)/A $north_trunk/A]]
set cross_node [add_buffer cross_node $trunk_cell $cross_loads $centre_x $cross_y]
set main_trunk [add_chain main_trunk $trunk_cell [get_pins $cross_node/A] \
  [points_between $centre_x $mouth_y $centre_x $cross_y $trunk_step]]

# fe_clk: its own branch from the mouth to the port. Where the branch ends on
# a buffer of the netlist, that buffer moves next to the port.
lassign [port_location fe_clk] port_x port_y
set fe_end_x [expr {$port_x + 6.0}]
if {![string match *_Port $fe_end]} {
  move_inst [get_cells -of_objects $fe_end] $fe_end_x $port_y
}
set fe_root [add_chain fe_clk_branch $branch_cell $fe_end \
  [concat [list [list [expr {$centre_x - 6.0}] [expr {$mouth_y - 6.0}]]] \
    [points_between [expr {$centre_x - 6.0}] [expr {$mouth_y - 6.0}] $fe_end_x $port_y $trunk_step]]]

# Mouth node, and the root beside the PLL output, just clear of the keep-out
set mouth_node [add_buffer mouth_node $trunk_cell \
  [get_pins [list $main_trunk/A $band_node(south)/A $fe_root/A]] $centre_x [expr {$mouth_y - 6.0}]]
set main_root [add_chain main_root $trunk_cell [get_pins $mouth_node/A] \
  [concat [list [list $clock_out_x [expr {$keepout_top + 2.0}]]] \
    [points_between $clock_out_x [expr {$keepout_top + 2.0}] $centre_x [expr {$mouth_y - 6.0}] $trunk_step]]]

# ----------------------------------------------------------------------------
# Reference clock
# ----------------------------------------------------------------------------
# One branch beside the PLL drives REF_CLK and the PLL control registers,
# which are the flops that drive EN and TRIM, so that their 0.8 ns hold is
# met against a small known skew. The other branch takes the remaining
# ref-domain registers.
set control_flops {}
foreach pin_name {EN TRIM[0] TRIM[1] TRIM[2] TRIM[3]} {
  set net [get_nets -of_objects [get_pins u_pll/$pin_name]]
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      break
    }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
  lappend control_flops [get_full_name $cell]
}
set ref_net [get_nets -of_objects [get_pins u_pll/REF_CLK]]
set ref_sinks {}
foreach pin [get_pins -of_objects $ref_net -filter "direction == input"] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {$inst ne "u_pll" && $inst ni $control_flops} {
    lappend ref_sinks $pin
  }
}
lassign [pin_location [get_pins u_pll/REF_CLK]] ref_pin_x ref_pin_y

# The control registers move next to the REF_CLK pin, just clear of the
# keep-out, where the branch buffer drives them.
set index 0
foreach flop $control_flops {
  move_inst [get_cells $flop] [expr {$ref_pin_x - 15.0 + 7.5 * $index}] [expr {$keepout_top + 9.0}]
  incr index
}
set pll_branch [add_buffer ref_pll_branch $branch_cell \
  [get_pins [concat u_pll/REF_CLK [lmap flop $control_flops {string cat $flop /CLK}]]] \
  $ref_pin_x [expr {$keepout_top + 2.0}]]
puts "PLL control registers on the REF_CLK branch: $control_flops"

lassign [port_location ref_clk] port_x port_y
set ref_node_at [list $port_x [expr {$port_y + 6.0}]]
set main_roots $group_roots
set group_roots {}
puts "Reference registers"
set ref_feeds [feed_groups ref $ref_sinks 7 {*}$ref_node_at $group_extent $trunk_step]
set ref_roots $group_roots
set ref_node [add_buffer ref_node $trunk_cell [get_pins [concat $pll_branch/A $ref_feeds]] {*}$ref_node_at]

# ----------------------------------------------------------------------------
# Band trees
# ----------------------------------------------------------------------------
# The timer's clock network predates the buffers inserted above, so it is
# rebuilt here and the constraints are read again, with the tree propagated.
# Rebuilt after the tree builder has run, it left the repair steps that
# follow with stale pins (ORD-2018, or a crash in repair_design).
sta::network_changed_non_sdc
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

set tree_nets {}
foreach {root group} [concat $main_roots $ref_roots] {
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins $root/X]]]
}
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none \
  -sink_clustering_size [flow_setting CTS_CLUSTER_SIZE 8] \
  -sink_clustering_max_diameter [flow_setting CTS_CLUSTER_DIAMETER 60] \
  -distance_between_buffers [flow_setting CTS_BUFFER_DISTANCE 200] \
  -root_buf $branch_cell -buf_list $branch_cell

# The constraints are read again with the tree propagated.
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The top's own sinks are delayed to the partition's internal latency, the
# mean of the earliest and the latest clock path that the partition's slow
# Liberty view gives, counted from the arrival at the partition pins.
proc nominal_arrival {pin clock} {
  sta::worst_slack_cmd max
  set late  [clock_pin_arrival $pin $clock slow max]
  set early [clock_pin_arrival $pin $clock slow min]
  if {$late eq "" || $early eq ""} {
    flow_fault "clock $clock does not reach [get_full_name $pin]"
    return 0.0
  }
  return [expr {($late + $early) / 2}]
}

proc mean_arrival {pins clock} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [nominal_arrival $pin $clock]
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc partition_latency {} {
  foreach lib [flow_setting EXTRA_LIBS_SLOW] {
    if {[file tail $lib] ne "npd_corr_slow.lib"} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set bounds {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [string cat "timing_type : $type;" {\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
      if {![regexp $pattern $text -> value]} {
        flow_fault "$lib gives no $type"
        return 0.0
      }
      lappend bounds $value
    }
    puts [format "Partition clock paths from its Liberty: %.3f to %.3f ns" {*}$bounds]
    return [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2}]
  }
  flow_fault "no npd_corr slow Liberty view among the level's views"
  return 0.0
}

# Buffer stages ahead of each item's pin until its measure reaches its
# target. Delay cells are never used on the clock, because their slow edges
# follow the corners unlike the partitions' buffered trees. Each pass
# measures every item once and fills its gap with stages whose delay is the
# slow estimate scaled by what the item's earlier stages gave. No pass plans
# past the target by more than half a stage. An item is
# {label pin measure target}.
set stage_cell  sg13g2_buf_2
set stage_delay 0.12
set stage_count 0
proc balance {items} {
  global stage_cell stage_delay stage_count
  for {set pass 0} {$pass < 6} {incr pass} {
    estimate_parasitics -placement
    set inserted 0
    foreach item $items {
      lassign $item label pin measure target
      set reached [eval $measure]
      if {![info exists ratio($label)]} {
        set ratio($label) 1.0
      } elseif {$planned($label) > 0.0} {
        set ratio($label) [expr {max(0.5, ($reached - $start($label)) / $planned($label))}]
      }
      set start($label) $reached
      set planned($label) 0.0
      set gap [expr {$target - $reached}]
      set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
      lassign [box_centre [$inst getBBox]] x y
      set expected [expr {$stage_delay * $ratio($label)}]
      while {$expected <= $gap + $expected / 2} {
        add_buffer clock_stage_$stage_count $stage_cell [get_pins $pin] $x $y
        incr stage_count
        incr inserted
        set gap [expr {$gap - $expected}]
        set planned($label) [expr {$planned($label) + $stage_delay}]
      }
    }
    if {$inserted == 0} {
      break
    }
  }
  foreach item $items {
    lassign $item label pin measure target
    puts [format "Balance %-28s target %6.3f ns, reached %6.3f ns" $label $target [eval $measure]]
  }
  puts "Balance stages: $stage_count of $stage_cell"
}

set pin_arrival [mean_arrival [get_pins [lmap name $partitions {string cat $name /clk}]] clk_main]
set target [expr {$pin_arrival + [partition_latency]}]
puts [format "Partition pins at %.3f ns, top sinks to %.3f ns" $pin_arrival $target]

set items {}
foreach {root group} $main_roots {
  lappend items [list $root $root/A [list mean_arrival $group clk_main] $target]
}
foreach {root pin} $sram_roots {
  lappend items [list $root $root/A [list nominal_arrival $pin clk_main] $target]
}
foreach port {fe_clk ctl_clk} root [list $fe_root $ctl_root] {
  set port_driver($port) [get_pins -of_objects [load_net [get_ports $port]] -filter "direction == output"]
  lappend items [list $port $root/A [list nominal_arrival $port_driver($port) clk_main] $target]
}

# The reference groups meet the latest of them, and the REF_CLK branch
# meets them too, so that the PLL control registers' paths to and from the
# register file are balanced.
set ref_target 0.0
foreach {root group} $ref_roots {
  set ref_target [expr {max($ref_target, [mean_arrival $group clk_ref])}]
}
foreach {root group} $ref_roots {
  lappend items [list $root $root/A [list mean_arrival $group clk_ref] $ref_target]
}
set ref_pll_sinks [get_pins [lmap flop $control_flops {string cat $flop /CLK}]]
lappend items [list "REF_CLK branch" $pll_branch/A [list mean_arrival $ref_pll_sinks clk_ref] $ref_target]
balance $items
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc report_spread {label pins clock} {
  set arrivals [lsort -real [lmap pin $pins {nominal_arrival $pin $clock}]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "  %-24s %5d %8.3f %8.3f %8.3f %8.3f" $label [llength $arrivals] [lindex $arrivals 0] \
    $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
puts "Clock arrivals at the slow corner, nominal (ns)"
puts [format "  %-24s %5s %8s %8s %8s %8s" group sinks earliest mean latest spread]
report_spread "partition clk pins" [get_pins [lmap name $partitions {string cat $name /clk}]] clk_main
foreach band {south cross north} {
  report_spread "$band band" $sinks($band) clk_main
}
foreach {root group} $main_roots {
  report_spread $root $group clk_main
}
report_spread "tone buffer SRAMs" $srams clk_main
report_spread "fe_clk port driver" $port_driver(fe_clk) clk_main
report_spread "ctl_clk port driver" $port_driver(ctl_clk) clk_main
report_spread "REF_CLK and PLL control" [concat [get_pins u_pll/REF_CLK] $ref_pll_sinks] clk_ref
report_spread "other ref registers" $ref_sinks clk_ref
