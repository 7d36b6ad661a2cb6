# ============================================================================
# macros.tcl : npd_top partitions, tone buffer, PLL and keep-outs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [microns [$die xMax]]
set core_left  [microns [$core xMin]]
set core_floor [microns [$core yMin]]
set centre_x   [expr {$die_width / 2}]

# The one instance of a master whose name matches a pattern
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Rows that overlap a box are split around it, so that no cell and no
# Metal1 rail lies inside.
proc cut_rows_around {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box_x0 [expr {round($x0 * $dbu)}]
  set box_y0 [expr {round($y0 * $dbu)}]
  set box_x1 [expr {round($x1 * $dbu)}]
  set box_y1 [expr {round($y1 * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $box_y0 || [$row_box yMin] >= $box_y1
        || [$row_box xMax] <= $box_x0 || [$row_box xMin] >= $box_x1} {
      continue
    }
    set site    [$row getSite]
    set step    [$site getWidth]
    set name    [$row getName]
    set orient  [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set row_end [$row_box xMax]
    odb::dbRow_destroy $row

    set pieces {}
    if {$origin_x < $box_x0} {
      lappend pieces [list $origin_x [expr {($box_x0 - $origin_x) / $step}]]
    }
    if {$row_end > $box_x1} {
      set start [expr {$origin_x + (($box_x1 - $origin_x + $step - 1) / $step) * $step}]
      lappend pieces [list $start [expr {($row_end - $start) / $step}]]
    }
    set index 0
    foreach piece $pieces {
      lassign $piece start sites
      if {$sites >= 10} {
        odb::dbRow_create $block ${name}_$index $site $start $origin_y $orient HORIZONTAL $sites $step
        incr index
      }
    }
  }
}

# Routing blockage over a macro body on one layer, cut back around that
# layer's pins by twice its spacing so that the pins stay reachable from
# outside. The macro must be in R0.
proc block_routing_over {inst layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set box   [$inst getBBox]
  lassign [$inst getOrigin] origin_x origin_y
  set gap [expr {max([$block getDbUnitsPerMicron] / 2, 2 * [$layer getSpacing])}]

  set holes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $layer} {
          continue
        }
        lappend holes [list \
          [expr {max([$box xMin], $origin_x + [$shape xMin] - $gap)}] \
          [expr {max([$box yMin], $origin_y + [$shape yMin] - $gap)}] \
          [expr {min([$box xMax], $origin_x + [$shape xMax] + $gap)}] \
          [expr {min([$box yMax], $origin_y + [$shape yMax] + $gap)}]]
      }
    }
  }
  if {[llength $holes] == 0} {
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    return
  }

  # Pins lie along one edge: the band they occupy is split between them
  set band_y0 [$box yMax]
  set band_y1 [$box yMin]
  foreach hole $holes {
    set band_y0 [expr {min($band_y0, [lindex $hole 1])}]
    set band_y1 [expr {max($band_y1, [lindex $hole 3])}]
  }
  if {$band_y0 > [$box yMin]} {
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] $band_y0
  }
  if {$band_y1 < [$box yMax]} {
    odb::dbObstruction_create $block $layer [$box xMin] $band_y1 [$box xMax] [$box yMax]
  }
  set x [$box xMin]
  foreach hole [lsort -integer -index 0 $holes] {
    if {[lindex $hole 0] > $x} {
      odb::dbObstruction_create $block $layer $x $band_y0 [lindex $hole 0] $band_y1
    }
    set x [expr {max($x, [lindex $hole 2])}]
  }
  if {$x < [$box xMax]} {
    odb::dbObstruction_create $block $layer $x $band_y0 [$box xMax] $band_y1
  }
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The sequencer issues each slot's words to partitions 0, 1, 2 and 3 in turn.
# Partitions 0 and 1 take the mouth of the central channel, next to the
# sequencer, and 2 and 3 the cross. Every pin edge faces the channel.
set corr_west  [expr {$centre_x - $centre_channel / 2 - $corr_width}]
set corr_east  [expr {$centre_x + $centre_channel / 2}]
set corr_south [expr {$core_floor + $south_band}]
set corr_north [expr {$corr_south + $corr_height + $cross_channel}]

set partitions [list \
  u_corr0 $corr_west $corr_south MX \
  u_corr1 $corr_east $corr_south R180 \
  u_corr2 $corr_west $corr_north R0 \
  u_corr3 $corr_east $corr_north MY]
foreach {name x y orient} $partitions {
  find_macro npd_corr $name
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Tone buffer
# ----------------------------------------------------------------------------
# Both banks sit on the core floor west of the channel mouth, mirrored so
# that their pins face the input and sequencer logic above them.
set mouth_width 100.0
set bank_gap    40.0
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist

set bank_east  [find_macro $bank_master u_tbuf1*]
set bank_west  [find_macro $bank_master u_tbuf0*]
set bank_width [microns [[$bank_east getMaster] getWidth]]
set bank_x1    [expr {$corr_west + $corr_width - $mouth_width - $bank_width}]
set bank_x0    [expr {$bank_x1 - $bank_gap - $bank_width}]
place_macro -macro_name [$bank_east getName] -location [list $bank_x1 $core_floor] -orientation MX
place_macro -macro_name [$bank_west getName] -location [list $bank_x0 $core_floor] -orientation MX

# ----------------------------------------------------------------------------
# PLL
# ----------------------------------------------------------------------------
# East of the channel mouth, with its keep-out reaching the die edge, where
# the analog supply pins are.
set pll_keepout 30.0
set pll [find_macro pll_122m88 u_pll]
set pll_x [expr {$corr_east + $pll_keepout}]
set pll_y [expr {0.42 * ceil($pll_keepout / 0.42)}]
place_macro -macro_name u_pll -location [list $pll_x $pll_y] -orientation R0

puts "Macros (um)"
puts [format "  %-24s %-6s %9s %9s %9s %9s" instance orient x0 y0 x1 y1]
foreach inst [block_instances] {
  set box [$inst getBBox]
  puts [format "  %-24s %-6s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows keep a small halo to the partitions, and a wider one round each bank
# for its read registers and wires.
set partition_halo 4.0
set bank_halo      10.0
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
foreach inst [list $bank_east $bank_west] {
  set box [$inst getBBox]
  cut_rows_around [expr {[microns [$box xMin]] - $bank_halo}] [microns [$box yMin]] \
    [expr {[microns [$box xMax]] + $bank_halo}] [expr {[microns [$box yMax]] + $bank_halo}]
}

# PLL keep-out: no rows and a hard placement halo around the body, and no
# routing over the body itself on any layer. The halo stands in for a
# placement blockage, since the global placer subtracts a blockage's area
# from every region and then finds the unit guides below overfull.
set pll_box  [$pll getBBox]
set keep_x0  [expr {[microns [$pll_box xMin]] - $pll_keepout}]
set keep_y0  [expr {[microns [$pll_box yMin]] - $pll_keepout}]
set keep_x1  [expr {[microns [$pll_box xMax]] + $pll_keepout}]
set keep_y1  [expr {[microns [$pll_box yMax]] + $pll_keepout}]
cut_rows_around $keep_x0 $keep_y0 $keep_x1 $keep_y1
set halo [expr {round($pll_keepout * $dbu)}]
odb::dbBox_create $pll $halo $halo $halo $halo
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  block_routing_over $pll $layer
}
puts [format "PLL keep-out (um)   %9.2f %9.2f %9.2f %9.2f" $keep_x0 $keep_y0 $keep_x1 $keep_y1]

# ----------------------------------------------------------------------------
# Channel guides
# ----------------------------------------------------------------------------
# The global placer filled the whole central channel to the target density
# with logic from the bands, and global routing then overflowed there and
# detoured long wires around the partitions. Soft blockages keep cells out
# of the channel except level with the partitions' pins, where the boundary
# registers lie, and at the cross. Repair and clock buffers may still go
# there. The PLL control registers are moved beside the PLL with its
# REF_CLK branch when the clock tree is built: a region guide for them made
# the global placer diverge next to any blockage (GPL-0304), since it takes
# the blockages' area out of the region too.
set pin_low  ""
set pin_high ""
foreach mterm [$corr_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set low  [microns [$shape yMin]]
      set high [microns [$shape yMax]]
      set pin_low  [expr {$pin_low eq "" ? $low : min($pin_low, $low)}]
      set pin_high [expr {$pin_high eq "" ? $high : max($pin_high, $high)}]
    }
  }
}

# The south partitions are mirrored in y, so their pin band is flipped.
set pin_margin   20.0
set south_pins_0 [expr {$corr_south + $corr_height - $pin_high - $pin_margin}]
set south_pins_1 [expr {$corr_south + $corr_height - $pin_low + $pin_margin}]
set north_pins_0 [expr {$corr_north + $pin_low - $pin_margin}]
set north_pins_1 [expr {$corr_north + $pin_high + $pin_margin}]
set channel_x0   [expr {$centre_x - $centre_channel / 2}]
set channel_x1   [expr {$centre_x + $centre_channel / 2}]
set guides [list \
  $corr_south $south_pins_0 \
  $south_pins_1 [expr {$corr_south + $corr_height}] \
  $corr_north $north_pins_0 \
  $north_pins_1 [expr {$corr_north + $corr_height}]]
puts "Channel soft blockages (um)"
foreach {y0 y1} $guides {
  set blockage [odb::dbBlockage_create $block [expr {round($channel_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($channel_x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts [format "  %9.2f %9.2f %9.2f %9.2f" $channel_x0 $y0 $channel_x1 $y1]
}
