# ============================================================================
# scan_stitch.tcl : nine top chains through the partitions
# ============================================================================

set block [ord::get_db_block]
set plain_flop  [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set port_buffer [[ord::get_db] findMaster [flow_setting PORT_BUFFER sg13g2_buf_2]]

# Output pin that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Net behind buffers and inverters, towards the driver
proc driving_net {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Clock root of a flop: the input port or the instance pin at the root
proc clock_root {inst} {
  set net [driving_net [[$inst findITerm CLK] getNet]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return undriven
  }
  return [[$driver getInst] getName]/[[$driver getMTerm] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units in nearest-neighbour order from the one nearest a point, reversed,
# so that the chain ends next to that point. A unit is a list of flops in
# chain order, placed by its first flop.
proc order_towards {units x y} {
  set left {}
  foreach unit $units {
    lappend left [list {*}[centre [lindex $unit 0]] $unit]
  }
  set path {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $left $best]
    set left [lreplace $left $best $best]
    lassign $item x y unit
    lappend path $unit
  }
  set flops {}
  foreach unit [lreverse $path] {
    lappend flops {*}$unit
  }
  return $flops
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

# Units split in two halves of equal flop count along x or y
proc split_units {units axis} {
  set sorted [lsort -integer -index $axis [lmap unit $units {list {*}[centre [lindex $unit 0]] $unit}]]
  set half [expr {[flop_count $units] / 2}]
  set first {}
  set second {}
  set count 0
  foreach item $sorted {
    set unit [lindex $item 2]
    if {$count < $half} {
      lappend first $unit
    } else {
      lappend second $unit
    }
    incr count [llength $unit]
  }
  return [list $first $second]
}

# ----------------------------------------------------------------------------
# Flops kept out of the chains
# ----------------------------------------------------------------------------
# Reset control stays out: its reset synchronizers and stages, the partition
# reset stage, the soft-reset bit, the LOCK synchronizers and the main-state
# synchronizer. Registers that drive one of its outputs carry that output's
# name. They go back to plain flops, so that no scan pin hangs open.
set reset_control {u_reset_ctl.* ref_rst_n_reg soft_reset_reg status_main_reset_reg status_pll_lock_reg}
set scan_flops {}
set kept_out {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $reset_control {
    if {[string match $pattern $name]} {
      set excluded 1
      set matched($pattern) 1
    }
  }
  if {$excluded} {
    lappend kept_out $inst
  } else {
    lappend scan_flops $inst
  }
}
foreach pattern $reset_control {
  if {![info exists matched($pattern)]} {
    flow_fault "no reset-control flop matches $pattern"
  }
}

foreach inst $kept_out {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK RESET_B Q} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $plain_flop $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
}
puts "Reset-control flops kept out of the chains: [llength $kept_out]"

# ----------------------------------------------------------------------------
# Domains and synchronizer pairs
# ----------------------------------------------------------------------------
set main_root u_pll/CLK_OUT
set ref_root  ref_clk
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?dfrbpq_} [[$inst getMaster] getName]]} {
    set domain($inst) [clock_root $inst]
  }
}
foreach inst $scan_flops {
  if {$domain($inst) ne $main_root && $domain($inst) ne $ref_root} {
    flow_fault "scan flop [$inst getName] is clocked from $domain($inst)"
  }
}

# A first stage takes its D straight from a flop of the other domain or from
# the PLL's LOCK. Its second stage follows it in the chain, so that the first
# stage drives nothing else and no chain ends on it.
foreach inst $scan_flops {
  set driver [net_driver [driving_net [[$inst findITerm D] getNet]]]
  if {$driver eq "NULL"} {
    continue
  }
  set source [$driver getInst]
  if {[info exists domain($source)]} {
    if {$domain($source) eq $domain($inst)} {
      continue
    }
  } elseif {[$source getName] ne "u_pll" || [[$driver getMTerm] getName] ne "LOCK"} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    flow_fault "synchronizer first stage [$inst getName] drives more than its second stage"
    continue
  }
  set second [[lindex $loads 0] getInst]
  set second_of($inst) $second
  set is_second($second) 1
  puts "Synchronizer [$inst getName] -> [$second getName]"
}

set units(main) {}
set units(ref) {}
foreach inst $scan_flops {
  if {[info exists is_second($inst)] || ![info exists domain($inst)]} {
    continue
  }
  set unit [list $inst]
  if {[info exists second_of($inst)]} {
    lappend unit $second_of($inst)
  }
  lappend units([expr {$domain($inst) eq $main_root ? "main" : "ref"}]) $unit
}

# ----------------------------------------------------------------------------
# Chain segments
# ----------------------------------------------------------------------------
# The main-domain flops are split at the median y into a south and a north
# half, and each half at the median x, so that each quarter follows the
# partition in its corner. A quarter is cut again across its longer side
# into the segments of the partition's two chains. Each segment follows the
# partition's second chain, between its scan_out pin and the top's
# scan_out port, so that the partition's inputs keep the connections that
# the RTL gives them and the netlist's partition pins match the RTL.
set partitions {}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] eq "npd_corr"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  flow_fault "expected four npd_corr partitions, found [llength $partitions]"
}

lassign [split_units $units(main) 1] south north
set quarters {}
foreach half [list $south $north] {
  lappend quarters {*}[split_units $half 0]
}
set by_place [lsort -integer -index 2 [lmap inst $partitions {list $inst {*}[centre $inst]}]]
set corners {}
foreach pair [list [lrange $by_place 0 1] [lrange $by_place 2 3]] {
  foreach item [lsort -integer -index 1 [lmap item $pair {list [lindex $item 0] [lindex $item 1]}]] {
    lappend corners [lindex $item 0]
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set total 0
foreach partition $corners quarter $quarters {
  regexp {(\d+)$} [$partition getName] -> index
  set xs [lmap unit $quarter {lindex [centre [lindex $unit 0]] 0}]
  set ys [lmap unit $quarter {lindex [centre [lindex $unit 0]] 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set segments [split_units $quarter [expr {$width >= $height ? 0 : 1}]]

  foreach offset {0 1} segment $segments {
    set chain [expr {2 * $index + $offset}]
    set pin_name "scan_out\[[expr {2 * $offset + 1}]\]"
    set pin [$partition findITerm $pin_name]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    if {[$pin getNet] ne $port_net} {
      flow_fault "[$partition getName]/$pin_name does not drive scan_out\[$chain\]"
      continue
    }
    set flops [order_towards $segment {*}[pin_centre $port]]

    # The partition's two chains, the top flops, then a buffer at the port
    $pin disconnect
    set net [odb::dbNet_create $block scan_segment_$chain]
    $pin connect $net
    foreach flop $flops {
      [$flop findITerm SCD] connect $net
      [$flop findITerm SCE] connect $scan_enable
      set net [[$flop findITerm Q] getNet]
    }
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
    lassign [pin_centre $port] port_x port_y
    $buffer setLocation [expr {[[$block getCoreArea] xMax] - 4 * [$port_buffer getWidth]}] $port_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    puts [format "Chain %d: [$partition getName] chains %d and %d, then %4d top flops" $chain \
      [expr {2 * $offset}] [expr {2 * $offset + 1}] [llength $flops]]
    incr total [llength $flops]
  }
}

# ----------------------------------------------------------------------------
# Reference chain
# ----------------------------------------------------------------------------
# scan_in[8] passes to scan_out[8] through one buffer in the netlist. The ref
# flops go between them, and the buffer stays as the output's driver.
set in_net  [[$block findBTerm {scan_in[8]}] getNet]
set out_net [[$block findBTerm {scan_out[8]}] getNet]
set out_buffer [[net_driver $out_net] getInst]
if {[[$out_buffer findITerm A] getNet] ne $in_net} {
  flow_fault "scan_out\[8\] is not a buffered copy of scan_in\[8\]"
} else {
  lassign [pin_centre [lindex [$in_net getBTerms] 0]] port_x port_y
  set flops [lreverse [order_towards [lmap unit $units(ref) {lreverse $unit}] $port_x $port_y]]
  set net $in_net
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    [$flop findITerm SCE] connect $scan_enable
    set net [[$flop findITerm Q] getNet]
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $net
  puts [format "Chain 8: %4d ref flops" [llength $flops]]
  incr total [llength $flops]
}

# Every scan flop on a chain, and none driving a reset
set open 0
foreach inst $scan_flops {
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    incr open
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      flow_fault "chain flop [$inst getName] drives a reset pin"
    }
  }
}
if {$open > 0} {
  flow_fault "$open scan flops are on no chain"
}
puts "Top scan flops on chains: $total of [llength $scan_flops]"

# The timer keeps its clock network from before the flops were recreated,
# so the network is rebuilt and the constraints are read again.
sta::network_changed_non_sdc
read_constraints $::env(SDC_FILE)
