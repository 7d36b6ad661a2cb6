# ============================================================================
# route_prepare.tcl : npd_top PLL keep-out blockages and partition diodes
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# PLL keep-out
# ----------------------------------------------------------------------------
# The keep-out ring around the PLL is blocked on every signal layer. Across
# the north strip each PLL pin keeps a corridor, so that only the wires that
# end on the pins enter it, and the supply straps already drawn in the ring
# keep theirs.
set keepout    [expr {round(30.0 * $dbu)}]
set corridor   [expr {round(4.0 * $dbu)}]
set strap_gap  [expr {round(2.0 * $dbu)}]
set pll        [$block findInst u_pll]
set body       [$pll getBBox]
set ring_x0    [expr {[$body xMin] - $keepout}]
set ring_y0    [expr {max([[$block getDieArea] yMin], [$body yMin] - $keepout)}]
set ring_x1    [expr {[$body xMax] + $keepout}]
set ring_y1    [expr {[$body yMax] + $keepout}]
set strips [list \
  south [list $ring_x0 $ring_y0 $ring_x1 [$body yMin]] \
  north [list $ring_x0 [$body yMax] $ring_x1 $ring_y1] \
  west  [list $ring_x0 [$body yMin] [$body xMin] [$body yMax]] \
  east  [list [$body xMax] [$body yMin] $ring_x1 [$body yMax]]]

# Pin corridors, on every layer, across the strip on the pin's edge
set pin_spans(north) {}
set pin_spans(south) {}
foreach iterm [$pll getITerms] {
  set box [$iterm getBBox]
  set edge [expr {[$box yMax] >= [$body yMax] ? "north" : "south"}]
  lappend pin_spans($edge) [list [expr {[$box xMin] - $corridor}] [expr {[$box xMax] + $corridor}]]
}

# Spans of x that a strip keeps free on one layer: the pin corridors and the
# supply wires that cross it
proc free_spans {strip layer pin_spans gap} {
  lassign $strip x0 y0 x1 y1
  set spans $pin_spans
  foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend spans [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
        }
      }
    }
  }
  return [lsort -integer -index 0 $spans]
}

set blockages 0
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [$tech findLayer $layer_name]
  foreach {side strip} $strips {
    lassign $strip x0 y0 x1 y1
    set x $x0
    if {$side eq "north" || $side eq "south"} {
      foreach span [free_spans $strip $layer $pin_spans($side) $strap_gap] {
        lassign $span free_x0 free_x1
        if {$free_x0 > $x} {
          odb::dbObstruction_create $block $layer $x $y0 [expr {min($free_x0, $x1)}] $y1
          incr blockages
        }
        set x [expr {max($x, $free_x1)}]
      }
    }
    if {$x < $x1} {
      odb::dbObstruction_create $block $layer $x $y0 $x1 $y1
      incr blockages
    }
  }
}
puts "PLL keep-out routing blockages: $blockages"

# ----------------------------------------------------------------------------
# Partition diodes
# ----------------------------------------------------------------------------
# The partition's abstract carries no antenna area, so a top wire that ends
# on a partition input, or leaves a partition output for a top gate, is
# checked against nothing. A diode beside each partition input, and beside
# each top gate that a partition drives, takes the charge on the top side.
set diode_cell   [flow_setting ANTENNA_CELL sg13g2_antennanp]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_width  [$diode_master getWidth]
set diodes 0

proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}

foreach inst [block_instances] {
  if {[[$inst getMaster] getName] ne "npd_corr"} {
    continue
  }
  set inst_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$net eq "NULL" || ($type ne "SIGNAL" && $type ne "CLOCK")} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Beside the pin, just outside the partition's edge
      set box [$iterm getBBox]
      set y [[$iterm getBBox] yMin]
      if {[$box xMax] >= [$inst_box xMax]} {
        set x [expr {[$inst_box xMax] + $diode_width}]
      } else {
        set x [expr {[$inst_box xMin] - 2 * $diode_width}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
          continue
        }
        lassign [$gate getLocation] x y
        add_diode $net [expr {$x - $diode_width}] $y
      }
    }
  }
}
puts "Partition diodes: $diodes"
global_connect
detailed_placement
