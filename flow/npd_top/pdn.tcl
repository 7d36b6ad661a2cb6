# ============================================================================
# pdn.tcl : npd_top core grid, macro grids and analog supply
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set pll   [$block findInst u_pll]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Box of one pin of an R0 instance, in um
proc pin_box {inst pin_name} {
  lassign [$inst getOrigin] x y
  set mterm [[$inst getMaster] findMTerm $pin_name]
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  return [list [microns [expr {$x + [$shape xMin]}]] [microns [expr {$y + [$shape yMin]}]] \
    [microns [expr {$x + [$shape xMax]}]] [microns [expr {$y + [$shape yMax]}]]]
}

# Special wire of a net, one rectangle at a time
proc add_strap {net_name layer_name x0 y0 x1 y1} {
  set net   [[ord::get_db_block] findNet $net_name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set wire  [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $layer [um $x0] [um $y0] [um $x1] [um $y1] STRIPE
}

# Die pin on a supply net
proc add_supply_pin {net_name pin_name layer_name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $pin_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $pin_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer_name] [um $x0] [um $y0] [um $x1] [um $y1]
  $pin setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# The analog pair reaches the PLL alone and never joins the core grid
add_global_connection -net avdd -inst_pattern {^u_pll$} -pin_pattern {^AVDD$} -power
add_global_connection -net avss -inst_pattern {^u_pll$} -pin_pattern {^AVSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Analog supply
# ----------------------------------------------------------------------------
# Each PLL analog pin gets a TopMetal1 strap of its own width straight down
# to the die's south edge, whose last 10 um are the pins avdd and avss.
# They are drawn first, so that the core grid keeps clear of them.
set pin_length 10.0
foreach {net_name pin_name} {avdd AVDD avss AVSS} {
  set net [$block findNet $net_name]
  $net setSpecial
  lassign [pin_box $pll $pin_name] x0 y0 x1 y1
  add_strap $net_name TopMetal1 $x0 [microns [$die yMin]] $x1 $y1
  add_supply_pin $net_name $net_name TopMetal1 $x0 [microns [$die yMin]] $x1 $pin_length
  puts [format "Analog strap %-4s TopMetal1 %6.2f um wide, %6.2f um long" $net_name \
    [expr {$x1 - $x0}] [expr {$y1 - [microns [$die yMin]]}]]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# TopMetal2 pairs run across the whole die and are fed at both ends by the
# chip's ring. Two 10 um straps in each 75.6 um keep the layer above its 25%
# minimum density. The pairs are set so that one lies just north of the
# PLL's keep-out, where the PLL's own supply feeds reach it.
set top_width   10.0
set top_spacing 5.0
set top_pitch   75.6
set keepout     30.0
set pll_gap     6.0
set pll_north   [microns [[$pll getBBox] yMax]]
set keep_north  [expr {$pll_north + $keepout}]
set top_first   [expr {$keep_north + $pll_gap + $top_width / 2 - [microns [$core yMin]]}]
set top_offset  [expr {$top_first - $top_pitch * floor($top_first / $top_pitch)}]

# The grid keeps out of the PLL's keep-out, where only the wires that end
# on the PLL's pins may run. The grid builder cuts its straps at routing
# obstructions, so TopMetal1 and TopMetal2 are blocked over the keep-out,
# except under the analog straps, which are drawn before the grid.
lassign [list [microns [[$pll getBBox] xMin]] [microns [[$pll getBBox] yMin]] \
  [microns [[$pll getBBox] xMax]]] pll_west pll_south pll_east
set keep_west  [expr {$pll_west - $keepout}]
set keep_east  [expr {$pll_east + $keepout}]
set keep_south [expr {max([microns [$die yMin]], $pll_south - $keepout)}]
foreach layer_name {TopMetal1 TopMetal2} {
  set layer [$tech findLayer $layer_name]
  set pieces [list $keep_west $pll_north $keep_east $keep_north \
    $keep_west $keep_south $pll_west $pll_north \
    $pll_east $keep_south $keep_east $pll_north]
  if {$layer_name eq "TopMetal2"} {
    lappend pieces $pll_west $keep_south $pll_east $pll_south
  } else {
    set x $pll_west
    foreach pin_name {AVDD AVSS} {
      lassign [pin_box $pll $pin_name] x0 y0 x1 y1
      lappend pieces $x $keep_south [expr {$x0 - 4.0}] $pll_south
      set x [expr {$x1 + 4.0}]
    }
    lappend pieces $x $keep_south $pll_east $pll_south
  }
  foreach {x0 y0 x1 y1} $pieces {
    odb::dbObstruction_create $block $layer [um $x0] [um $y0] [um $x1] [um $y1]
  }
}

# TopMetal1 pairs feed the top's own rows. The pattern is centred on the
# central channel, and the partitions' obstructions cut it. It moves east in
# 4 um steps while a strap would come within 8 um of the PLL's supply feeds
# north of it, whose via stacks need the TopMetal1 there.
set column_width   4.0
set column_spacing 4.0
set column_pitch   75.6
set centre_x       [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set core_left      [microns [$core xMin]]
set column_first   [expr {$centre_x - $column_width / 2 - $column_spacing / 2 - $core_left}]

set feed_centres {}
foreach net_name {VDD VSS} {
  lassign [pin_box $pll $net_name] x0 y0 x1 y1
  lappend feed_centres [expr {($x0 + $x1) / 2}]
}
set column_shift 0.0
while {1} {
  set clash 0
  foreach feed $feed_centres {
    set phase [expr {$feed - $core_left - $column_first - $column_shift}]
    set phase [expr {$phase - $column_pitch * floor($phase / $column_pitch)}]
    foreach centre [list 0.0 [expr {$column_width + $column_spacing}] $column_pitch] {
      if {abs($phase - $centre) < $column_width / 2 + 8.0} {
        set clash 1
      }
    }
  }
  if {!$clash} {
    break
  }
  set column_shift [expr {$column_shift + 4.0}]
  if {$column_shift > 40.0} {
    error "no TopMetal1 column pattern clears the PLL supply feeds"
  }
}
set column_first  [expr {$column_first + $column_shift}]
set column_offset [expr {$column_first - $column_pitch * floor($column_first / $column_pitch)}]
puts [format "TopMetal1 columns moved %.1f um east of the centre line" $column_shift]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $column_width -spacing $column_spacing \
  -pitch $column_pitch -offset $column_offset -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Their TopMetal1 straps are their supply pins, joined from TopMetal2 above
define_pdn_grid -name partition -macro -cells npd_corr -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Tone buffer banks
# ----------------------------------------------------------------------------
# Metal5 straps cross the banks' Metal4 supply pins. At a 15.12 um pitch at
# least two VDD straps cross the short VDD! pins along the pin edge.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width 2.2 -spacing 5.36 -pitch 15.12 -offset 2.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# PLL core supply
# ----------------------------------------------------------------------------
# VDD and VSS leave the PLL's north edge on Metal2 and run straight north
# through the keep-out to the TopMetal2 pair beyond it, where the grid drops
# a via stack onto them. Fed at the pin's 2 um width, the 3 mA of the PLL dropped
# 11.6 mV on VSS, most of it in the via stack, so past the PLL's edge each
# feed widens to 8 um, which gives the stack four times the cuts.
set feed_width 8.0
set feed_top(VDD) [expr {$keep_north + $pll_gap + $top_width}]
set feed_top(VSS) [expr {$keep_north + $pll_gap + 2 * $top_width + $top_spacing}]
foreach net_name {VDD VSS} {
  lassign [pin_box $pll $net_name] x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2}]
  add_strap $net_name Metal2 $x0 $y0 $x1 $pll_north
  add_strap $net_name Metal2 [expr {$centre - $feed_width / 2}] $pll_north \
    [expr {$centre + $feed_width / 2}] $feed_top($net_name)

  # No cell under the feed past the keep-out, whose pins it would cover
  odb::dbBlockage_create $block [um [expr {$centre - $feed_width / 2 - 2.0}]] [um $keep_north] \
    [um [expr {$centre + $feed_width / 2 + 2.0}]] [um [expr {$feed_top($net_name) + 2.0}]]
}
pdngen

# The feeds get their via stacks in a second pass over the finished grid
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pll_feed -existing
add_pdn_connect -grid pll_feed -layers {Metal2 TopMetal2}
pdngen

# ----------------------------------------------------------------------------
# Die supply pins
# ----------------------------------------------------------------------------
# VDD and VSS pins are the last 10 um of each TopMetal2 strap at the east and
# west die edges, where the chip's ring joins the top.
set die_x0 [microns [$die xMin]]
set die_x1 [microns [$die xMax]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set y0 [microns [$box yMin]]
      set y1 [microns [$box yMax]]
      if {[microns [$box xMin]] <= $die_x0} {
        add_supply_pin $net_name $net_name TopMetal2 $die_x0 $y0 [expr {$die_x0 + $pin_length}] $y1
      }
      if {[microns [$box xMax]] >= $die_x1} {
        add_supply_pin $net_name $net_name TopMetal2 [expr {$die_x1 - $pin_length}] $y0 $die_x1 $y1
      }
    }
  }
}
