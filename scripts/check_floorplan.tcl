# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan plan
# ============================================================================

# ----------------------------------------------------------------------------
# Plan figures
# ----------------------------------------------------------------------------
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "npd_corr"}]

set utilization_target    52.0
set utilization_tolerance 5.0
set growth_to_routing     {1.00 1.10}
set channel_limit_um      100.0
set keepout_um            30.0
set south_band_um         300.0

# The plan keeps a partition's chains to about 1,000 flops, and 10% over
# that fails. A top chain joins two partition chains and an eighth of the
# top's flops. Nine port pairs for 10,366 flops leave at least 1,265 on the
# longest chain, and the limit of 1,300 is the design's own choice above
# that floor. The scan flush reads its chain counts and limits from this
# table.
array set plan {
  npd_corr,chains       4
  npd_corr,chain_limit  1100
  npd_corr,signal_layer Metal5
  npd_corr,supply_layer TopMetal1
  npd_top,chains        9
  npd_top,chain_limit   1300
  npd_top,signal_layer  TopMetal1
  npd_top,supply_layer  TopMetal2
}
array set quadrant_orient {NW R0 NE MY SW MX SE R180}

if {$level ni {npd_corr npd_top}} {
  puts "FAIL  setup       LEVEL must be npd_corr or npd_top, not $level"
  exit 1
}
set chain_limit $plan($level,chain_limit)

# Database, the level's placed one unless CHECK_INPUT names an .odb or .def
set input "build/$level/5_place.odb"
if {[info exists ::env(CHECK_INPUT)] && $::env(CHECK_INPUT) ne ""} {
  set input $::env(CHECK_INPUT)
}
set all_items {settings utilization keepout pins macros layers chains}
set only $all_items
if {[info exists ::env(CHECK_ONLY)] && $::env(CHECK_ONLY) ne ""} {
  set only $::env(CHECK_ONLY)
}
# Items that must fail, for a deliberately bad input
set expect_fail {}
if {[info exists ::env(CHECK_EXPECT_FAIL)]} {
  set expect_fail $::env(CHECK_EXPECT_FAIL)
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
array set verdict {}

proc report {item status text} {
  global verdict
  puts [format "%-4s  %-11s %s" [string toupper $status] $item $text]
  if {$status eq "fail" || ![info exists verdict($item)]} {
    set verdict($item) $status
  }
}

proc note {item text} {
  puts [format "      %-11s %s" $item $text]
}

proc list_notes {item texts} {
  foreach text [lrange $texts 0 29] {
    note $item $text
  }
  if {[llength $texts] > 30} {
    note $item "and [expr {[llength $texts] - 30}] more"
  }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if {![file exists $input]} {
  puts "FAIL  setup       $input does not exist"
  exit 1
}
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*P_512x32_c2_bm_bist.lef] {
    read_lef $lef
  }
  read_lef views/pll_122m88.lef
  if {$level eq "npd_top" && [file exists build/npd_corr/npd_corr.lef]} {
    read_lef build/npd_corr/npd_corr.lef
  }
  read_def $input
}

# Edit of a deliberately bad input, applied to the database in memory
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  if {![file exists $::env(CHECK_EDIT)]} {
    puts "FAIL  setup       $::env(CHECK_EDIT) does not exist"
    exit 1
  }
  if {[catch {source $::env(CHECK_EDIT)} message]} {
    puts "FAIL  setup       $::env(CHECK_EDIT) did not apply: $message"
    exit 1
  }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box amount} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

# Area covered by a list of boxes, clipped to a window, in dbu squared
proc union_area {boxes window} {
  lassign $window wx0 wy0 wx1 wy1
  set clipped {}
  set xs [list $wx0 $wx1]
  set ys [list $wy0 $wy1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $wx0)}]
    set y0 [expr {max($y0, $wy0)}]
    set x1 [expr {min($x1, $wx1)}]
    set y1 [expr {min($y1, $wy1)}]
    if {$x0 >= $x1 || $y0 >= $y1} continue
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $clipped {
        if {[contains $box [list $xa $ya $xb $yb]]} {
          set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

set die_box  [box_list $die]
set core_box [box_list $core]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set die_cx [expr {($die_x0 + $die_x1) / 2.0}]
set die_cy [expr {($die_y0 + $die_y1) / 2.0}]

# Macros and standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

proc macro_box {inst} {
  return [box_list [$inst getBBox]]
}

# A macro's halo as the database holds it, else as the flow's settings give
# it (sides in x, pin edge in y)
proc halo_box {inst} {
  global settings dbu
  set box [macro_box $inst]
  lassign $box x0 y0 x1 y1
  set halo [$inst getHalo]
  if {$halo ne "NULL" && $halo ne ""} {
    return [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
                 [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
  }
  set halo_x 0
  set halo_y 0
  if {[dict exists $settings SRAM_HALO_SIDES]} {
    set halo_x [expr {round([dict get $settings SRAM_HALO_SIDES] * $dbu)}]
  }
  if {[dict exists $settings SRAM_HALO_PINS]} {
    set halo_y [expr {round([dict get $settings SRAM_HALO_PINS] * $dbu)}]
  }
  return [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}

proc center {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc clean_name {name} {
  return [string map {"\\" ""} $name]
}

proc masters_of {insts pattern} {
  set found {}
  foreach inst $insts {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Spare cells carry names that start with spare_. A spare scan flop has its
# data tied off, is clocked with the other registers and stays out of the
# chains.
proc is_spare {inst} {
  return [string match spare_* [clean_name [$inst getName]]]
}

proc tie_driven {iterm} {
  if {$iterm eq "NULL" || $iterm eq ""} {
    return 0
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc run_item {item} {
  global only
  return [expr {$item in $only}]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
proc read_settings {path} {
  set settings {}
  if {![file exists $path]} {
    return $settings
  }
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
  return $settings
}

set config flow/$level/config.mk
set settings [read_settings $config]

if {[run_item settings]} {
  if {![file exists $config]} {
    report settings fail "$config does not exist"
  } else {
    set chains [expr {[dict exists $settings SCAN_CHAINS] ? [dict get $settings SCAN_CHAINS] : "unset"}]
    if {$chains eq $plan($level,chains)} {
      report settings pass "SCAN_CHAINS is $chains"
    } else {
      report settings fail "SCAN_CHAINS is $chains, the plan has $plan($level,chains)"
    }
    if {$level eq "npd_corr"} {
      set target [expr {[dict exists $settings TARGET_UTILIZATION] ? [dict get $settings TARGET_UTILIZATION] : "unset"}]
      if {[string is double -strict $target] && abs($target * 100.0 - $utilization_target) < 0.05} {
        report settings pass "TARGET_UTILIZATION is $target"
      } else {
        report settings fail "TARGET_UTILIZATION is $target, the plan has [expr {$utilization_target / 100.0}]"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard-cell area without fill, decap and tap cells, over the core less
# the macros and their halos.
if {[run_item utilization] && $level eq "npd_corr"} {
  set cell_area 0.0
  set counted 0
  set spares 0
  foreach inst $cells {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match -nocase "*decap*" [$master getName]] || [string match -nocase "*fill*" [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr counted
    if {[is_spare $inst]} {
      incr spares
    }
  }
  set blocked {}
  foreach inst $macros {
    lappend blocked [halo_box $inst]
  }
  set core_area [expr {double([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1])}]
  set free_area [expr {$core_area - [union_area $blocked $core_box]}]
  # The target holds for the routed partition. The clock tree and the timing
  # and hold repair after placement add up to 10% to the cell area, so an
  # unrouted database is held to the routed window divided by that growth.
  set low  [expr {$utilization_target - $utilization_tolerance}]
  set high [expr {$utilization_target + $utilization_tolerance}]
  set stage routed
  if {![$block designIsRouted 0]} {
    set stage unrouted
    set low  [expr {$low / [lindex $growth_to_routing 1]}]
    set high [expr {$high / [lindex $growth_to_routing 0]}]
  }
  if {$counted == 0 || $free_area <= 0} {
    report utilization fail "no standard cells or no free core area ($counted cells)"
  } else {
    set figure [expr {100.0 * $cell_area / $free_area}]
    set text [format "%.1f%% (%d cells with %d spare, %.0f um2 over %.0f um2 of core less %d macros and halos), %s window %.1f to %.1f%%" \
      $figure $counted $spares [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] \
      [llength $macros] $stage $low $high]
    if {$figure >= $low && $figure <= $high} {
      report utilization pass $text
    } else {
      report utilization fail $text
    }
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Signal wire segments of a net as {LAYER x0 y0 x1 y1}, vias as points
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $segments
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set vias   [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in $starts} {
      set last {}
    } elseif {$op in $points} {
      lassign [$decoder getPoint] x y
      if {$last eq {}} {
        set last [list $x $y]
      }
      lassign $last last_x last_y
      lappend segments [list [$decoder getLayer] [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] \
                                                 [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]
      set last [list $x $y]
    } elseif {$op in $vias && $last ne {}} {
      lassign $last last_x last_y
      lappend segments [list [$decoder getLayer] $last_x $last_y $last_x $last_y]
    }
  }
  return $segments
}

# Layers of a via, bottom and top
proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Drawn shapes of a net as {KIND LAYERS BOX}: straps and their vias from the
# special wiring, then segments, patches and vias from the routing
proc net_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$sbox getBlockVia]
        }
        lappend shapes [list "strap via" [via_layers $via] [box_list $sbox]]
      } else {
        lappend shapes [list strap [list [[$sbox getTechLayer] getName]] [box_list $sbox]]
      }
    }
  }

  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$shape getVia]
        }
        lappend shapes [list via [via_layers $via] $box]
      } else {
        lappend shapes [list wire [list [[$shape getTechLayer] getName]] $box]
      }
    }
  }

  # Patches. The path iterator skips them and the decoder cannot hand their
  # offsets to Tcl, so the offsets are read from the wire's own words, where
  # a patch is opcode 14 (the low five bits) and three operands (opcode 11).
  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) != 14} continue
    set words [list [$wire getData $i]]
    for {set j [expr {$i + 1}]} {$j <= $i + 3} {incr j} {
      if {$j >= $length || ([$wire getOpcode $j] & 31) != 11} {
        error "a patch of [clean_name [$net getName]] ends early"
      }
      lappend words [$wire getData $j]
    }
    lappend offsets $words
  }
  if {[llength $offsets] == 0} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set index 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op != $odb::dbWireDecoder_RECT} continue
    if {$index >= [llength $offsets]} break
    lassign [$decoder getPoint] x y
    lassign [lindex $offsets $index] dx0 dy0 dx1 dy1
    incr index
    lappend shapes [list patch [list [[$decoder getLayer] getName]] \
      [list [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]]
  }
  if {$index != [llength $offsets]} {
    error "[clean_name [$net getName]] has [llength $offsets] patches in its data and $index in its decoding"
  }
  return $shapes
}

proc clip {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  return [list [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]]
}

# Boxes that overlap or share an edge or a corner
proc touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc all_in {items list} {
  foreach item $items {
    if {$item ni $list} {
      return 0
    }
  }
  return 1
}

proc share_layer {a b} {
  foreach layer $a {
    if {$layer in $b} {
      return 1
    }
  }
  return 0
}

# Where a box reaches past a window, as {SIDE LOW HIGH}, the span along that
# side
proc crossings {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  set found {}
  set along_x [list [expr {max($x0, $wx0)}] [expr {min($x1, $wx1)}]]
  set along_y [list [expr {max($y0, $wy0)}] [expr {min($y1, $wy1)}]]
  if {$x0 < $wx0} { lappend found [list west {*}$along_y] }
  if {$x1 > $wx1} { lappend found [list east {*}$along_y] }
  if {$y0 < $wy0} { lappend found [list south {*}$along_x] }
  if {$y1 > $wy1} { lappend found [list north {*}$along_x] }
  return $found
}

proc shape_text {name shape} {
  lassign $shape kind layers box
  return [format "%s %s %s at (%.3f %.3f) (%.3f %.3f) um" $name $kind [join $layers -] \
    {*}[lmap value $box {um $value}]]
}

# Faults of a PLL net in the keep-out, as the net's own and {SHAPE REASON}
# pairs. Cut to the keep-out, the shapes must form one route from its edge to
# each pin. Every shape is joined to a pin, the net crosses the edge once for
# each pin, and only a pin or the edge ends a branch. Shapes touching on a
# shared layer are joined, and joined shapes that cross the same side over a
# common span make one crossing. The shapes keep within the pin's corridor
# (the flow leaves 4 um each side of the pin).
proc route_faults {shapes zone pins corridor} {
  set count [llength $shapes]
  set cut {}
  foreach shape $shapes {
    lappend cut [clip [lindex $shape 2] $zone]
  }

  # A shape lying within another one on the same layers adds no metal
  set kept {}
  for {set i 0} {$i < $count} {incr i} {
    set covered 0
    for {set j 0} {$j < $count} {incr j} {
      if {$i == $j} continue
      set layers_i [lindex $shapes $i 1]
      set layers_j [lindex $shapes $j 1]
      if {![all_in $layers_i $layers_j]} continue
      set box_i [lindex $shapes $i 2]
      set box_j [lindex $shapes $j 2]
      if {![contains $box_j $box_i]} continue
      if {$box_i eq $box_j && $layers_i eq $layers_j && $j > $i} continue
      set covered 1
      break
    }
    if {!$covered} {
      lappend kept $i
    }
  }

  # Joins between shapes and from shapes to the pins
  set neighbours [dict create]
  set on_pin {}
  foreach i $kept {
    dict set neighbours $i {}
    foreach pin $pins {
      lassign $pin pin_layer pin_box
      if {$pin_layer in [lindex $shapes $i 1] && [touch [lindex $cut $i] $pin_box]} {
        lappend on_pin $i
        break
      }
    }
  }
  foreach i $kept {
    foreach j $kept {
      if {$j <= $i} continue
      if {[share_layer [lindex $shapes $i 1] [lindex $shapes $j 1]] && [touch [lindex $cut $i] [lindex $cut $j]]} {
        dict lappend neighbours $i $j
        dict lappend neighbours $j $i
      }
    }
  }

  # Connected groups, the pins' own first
  set group [dict create]
  set next_group 0
  foreach start [concat $on_pin $kept] {
    if {[dict exists $group $start]} continue
    set queue [list $start]
    while {[llength $queue] > 0} {
      set queue [lassign $queue i]
      if {[dict exists $group $i]} continue
      dict set group $i $next_group
      lappend queue {*}[dict get $neighbours $i]
    }
    incr next_group
  }
  set pin_groups {}
  foreach i $on_pin {
    lappend pin_groups [dict get $group $i]
  }

  # Edge crossings, merged along a side within a connected group
  set ports {}
  set sides_of [dict create]
  foreach i $kept {
    set found [crossings [lindex $shapes $i 2] $zone]
    dict set sides_of $i [llength $found]
    foreach crossing $found {
      lappend ports [list $i {*}$crossing]
    }
  }
  set merged {}
  foreach port $ports {
    lassign $port i side low high
    set joined {}
    set rest {}
    foreach crossing $merged {
      lassign $crossing members crossing_side crossing_low crossing_high
      if {$crossing_side eq $side && $low <= $crossing_high && $crossing_low <= $high \
            && [dict get $group $i] == [dict get $group [lindex $members 0]]} {
        lappend joined $crossing
      } else {
        lappend rest $crossing
      }
    }
    set members [list $i]
    foreach crossing $joined {
      lassign $crossing other_members crossing_side crossing_low crossing_high
      lappend members {*}$other_members
      set low  [expr {min($low, $crossing_low)}]
      set high [expr {max($high, $crossing_high)}]
    }
    set merged [concat $rest [list [list $members $side $low $high]]]
  }

  set reasons [dict create]
  foreach i $kept {
    dict set reasons $i {}
    set ends [expr {[llength [dict get $neighbours $i]] + [dict get $sides_of $i] + ($i in $on_pin)}]
    if {[dict get $group $i] ni $pin_groups} {
      dict lappend reasons $i "not joined to a PLL pin inside the keep-out"
    } elseif {$ends < 2} {
      dict lappend reasons $i "a dead end"
    }
    set within 0
    lassign [lindex $cut $i] x0 y0 x1 y1
    foreach pin $pins {
      lassign $pin pin_layer pin_box direction
      lassign $pin_box pin_x0 pin_y0 pin_x1 pin_y1
      if {$direction eq "across"} {
        set within [expr {$within || ($x0 >= $pin_x0 - $corridor && $x1 <= $pin_x1 + $corridor)}]
      } else {
        set within [expr {$within || ($y0 >= $pin_y0 - $corridor && $y1 <= $pin_y1 + $corridor)}]
      }
    }
    if {!$within} {
      dict lappend reasons $i "outside the pin corridor"
    }
  }

  # Each crossing is named by its widest shape
  set net_faults {}
  if {[llength $merged] != [llength $pins]} {
    lappend net_faults "crosses the keep-out edge [llength $merged] times for [llength $pins] pin"
    foreach crossing $merged {
      lassign $crossing members side low high
      set widest [lindex $members 0]
      set best -1
      foreach port $ports {
        lassign $port i port_side port_low port_high
        if {$i in $members && $port_side eq $side && $port_high - $port_low > $best} {
          set best [expr {$port_high - $port_low}]
          set widest $i
        }
      }
      set axis [expr {$side in {west east} ? "y" : "x"}]
      dict lappend reasons $widest [format "crosses the %s edge over %s %.3f to %.3f um" $side $axis [um $low] [um $high]]
    }
  }
  if {[llength $merged] == 0 && [llength $kept] > 0} {
    lappend net_faults "never reaches the keep-out edge"
  }

  set faults {}
  foreach i $kept {
    if {[llength [dict get $reasons $i]] > 0} {
      lappend faults [list [lindex $shapes $i] [join [dict get $reasons $i] ", "]]
    }
  }
  return [list $net_faults $faults]
}

if {[run_item keepout] && $level eq "npd_top"} {
  set pll [$block findInst u_pll]
  if {$pll eq "NULL" || $pll eq ""} {
    report keepout fail "u_pll is not in the design"
  } else {
    set body [macro_box $pll]
    set zone [grow $body [expr {round($keepout_um * $dbu)}]]

    # A hard placement blockage or a placement halo on the PLL holds the
    # keep-out, and no row may reach into it.
    set held ""
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft] && [contains [box_list [$blockage getBBox]] $zone]} {
        set held "a hard placement blockage"
      }
    }
    if {[contains [halo_box $pll] $zone]} {
      set held "the PLL's placement halo"
    }
    if {$held ne ""} {
      report keepout pass "$held covers u_pll and its ${keepout_um} um keep-out"
    } else {
      report keepout fail "neither a hard placement blockage nor a halo covers u_pll grown by ${keepout_um} um"
    }
    set rows {}
    foreach row [$block getRows] {
      if {[overlap [box_list [$row getBBox]] $zone]} {
        lappend rows [$row getName]
      }
    }
    if {[llength $rows] == 0} {
      report keepout pass "no row reaches into the keep-out"
    } else {
      report keepout fail "[llength $rows] rows reach into the keep-out: [lrange $rows 0 4]"
    }

    set intruders {}
    foreach inst [$block getInsts] {
      if {$inst eq $pll || ![$inst isPlaced]} continue
      if {[overlap [box_list [$inst getBBox]] $zone]} {
        lappend intruders [clean_name [$inst getName]]
      }
    }
    if {[llength $intruders] == 0} {
      report keepout pass "no instance lies in the keep-out"
    } else {
      report keepout fail "[llength $intruders] instances lie in the keep-out: [lrange $intruders 0 4]"
    }

    # PLL pins by net as {LAYER BOX DIRECTION}. A pin on the north or south
    # edge is left across the edge in y, so its corridor bounds x.
    lassign $body body_x0 body_y0 body_x1 body_y1
    array set pll_pins {}
    foreach iterm [$pll getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} continue
      set pin_box [box_list [$iterm getBBox]]
      set direction along
      if {[lindex $pin_box 1] <= $body_y0 || [lindex $pin_box 3] >= $body_y1} {
        set direction across
      }
      set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      lappend pll_pins([$net getName]) [list [[$geometry getTechLayer] getName] $pin_box $direction]
    }

    # Shapes over the body, off the PLL's nets or off their routes
    set corridor [expr {round(4.0 * $dbu)}]
    set over_body {}
    set strangers {}
    set stranger_shapes {}
    set astray {}
    set astray_nets {}
    set net_texts {}
    set unread {}
    set entering 0
    foreach net [$block getNets] {
      set name [clean_name [$net getName]]
      if {[catch {net_shapes $net} shapes]} {
        lappend unread $shapes
        continue
      }
      set inside {}
      foreach shape $shapes {
        if {[overlap [lindex $shape 2] $zone]} {
          lappend inside $shape
        }
      }
      if {[llength $inside] == 0} continue
      set pins {}
      if {[info exists pll_pins([$net getName])]} {
        set pins $pll_pins([$net getName])
      }

      # Over the body only a wire that lands on its own pin, on the pin's
      # layer and within the pin
      foreach shape $inside {
        lassign $shape kind layers box
        if {![overlap $box $body]} continue
        set landing 0
        foreach pin $pins {
          lassign $pin pin_layer pin_box
          if {$layers eq [list $pin_layer] && [contains $pin_box [clip $box $body]]} {
            set landing 1
          }
        }
        if {!$landing} {
          lappend over_body [shape_text $name $shape]
        }
      }

      if {[llength $pins] == 0} {
        lappend strangers $name
        lappend stranger_shapes [shape_text $name [lindex $inside 0]]
        continue
      }
      incr entering
      lassign [route_faults $inside $zone $pins $corridor] net_faults faults
      foreach fault $net_faults {
        lappend net_texts "$name $fault"
      }
      if {[llength $faults] > 0} {
        lappend astray_nets $name
      }
      foreach fault $faults {
        lassign $fault shape reason
        lappend astray "[shape_text $name $shape], $reason"
      }
    }

    if {[llength $unread] > 0} {
      report keepout fail "the wiring of [llength $unread] nets could not be read"
      list_notes keepout $unread
    }
    if {[llength $over_body] == 0} {
      report keepout pass "nothing lies over the PLL but the wires that land on its pins"
    } else {
      report keepout fail "[llength $over_body] shapes lie over the PLL beyond its pins"
      list_notes keepout $over_body
    }
    if {[llength $strangers] == 0 && [llength $astray] == 0 && [llength $net_texts] == 0 && [llength $unread] == 0} {
      report keepout pass "$entering nets enter the keep-out, each as one route from its edge to a PLL pin, within the pin corridor"
    }
    if {[llength $strangers] > 0} {
      report keepout fail "[llength $strangers] nets without a PLL pin have wires or straps in the keep-out: [lrange $strangers 0 4]"
      list_notes keepout $stranger_shapes
    }
    foreach text $net_texts {
      report keepout fail $text
    }
    if {[llength $astray] > 0} {
      report keepout fail "[llength $astray] shapes of the PLL nets $astray_nets in the keep-out are off the routes to their pins"
      list_notes keepout $astray
    }
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_side {box} {
  global die_box
  lassign $die_box dx0 dy0 dx1 dy1
  lassign $box x0 y0 x1 y1
  if {$x0 <= $dx0} { return west }
  if {$x1 >= $dx1} { return east }
  if {$y0 <= $dy0} { return south }
  if {$y1 >= $dy1} { return north }
  return inside
}

proc expected_side {level name} {
  if {$level eq "npd_corr"} {
    return east
  }
  foreach {pattern side} {
    tone_*     west   fe_clk     west
    rpt_*      north  ctl_clk    north  reg_*  north
    ref_clk    south  test_clk   south  rst_n  south  avdd south  avss south
    test_mode  east   scan_en    east   scan_* east
  } {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return unknown
}

if {[run_item pins]} {
  # The partition's pins lie in the logic band between the SRAM rows
  set band {}
  if {$level eq "npd_corr" && [llength $macros] > 0} {
    set band_low  $die_y0
    set band_high $die_y1
    foreach inst $macros {
      lassign [macro_box $inst] x0 y0 x1 y1
      if {($y0 + $y1) / 2.0 < $die_cy} {
        set band_low [expr {max($band_low, $y1)}]
      } else {
        set band_high [expr {min($band_high, $y0)}]
      }
    }
    set band [list $band_low $band_high]
  }

  set wrong {}
  set unplaced {}
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [clean_name [$bterm getName]]
    # Supply pins are the grid's straps, except the PLL's analog pair
    if {[$bterm getSigType] in {POWER GROUND} && $name ni {avdd avss}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend unplaced $name
      continue
    }
    incr counted
    set expected [expected_side $level $name]
    foreach bpin $bpins {
      set box [box_list [$bpin getBBox]]
      set side [pin_side $box]
      if {$side ne $expected} {
        lappend wrong "$name ($side, not $expected)"
        break
      }
      lassign [center $box] cx cy
      if {$band ne {} && ($cy < [lindex $band 0] || $cy > [lindex $band 1])} {
        lappend wrong "$name (outside the logic band)"
        break
      }
      if {$level eq "npd_top" && [string match tone_* $name] && $cy > $die_y0 + ($die_y1 - $die_y0) / 4.0} {
        lappend wrong "$name (not in the south quarter of the west edge)"
        break
      }
    }
  }
  if {[llength $unplaced] > 0} {
    report pins fail "[llength $unplaced] ports have no pin: [lrange $unplaced 0 4]"
  }
  if {[llength $wrong] == 0} {
    set where [expr {$level eq "npd_corr" ? "on the east edge within the logic band" : "on their planned edges"}]
    report pins pass "$counted ports $where"
  } else {
    report pins fail "[llength $wrong] of $counted ports misplaced: [lrange $wrong 0 5]"
  }
}

# ----------------------------------------------------------------------------
# Macro placement and orientation
# ----------------------------------------------------------------------------
proc check_orient {inst expected text} {
  set name [clean_name [$inst getName]]
  set orient [$inst getOrient]
  if {$orient eq $expected} {
    return {}
  }
  return [list "$name is $orient, not $expected ($text)"]
}

if {[run_item macros]} {
  set faults {}
  set unplaced {}
  foreach inst $macros {
    if {![$inst isPlaced]} {
      lappend unplaced [clean_name [$inst getName]]
    }
  }
  if {[llength $unplaced] > 0} {
    lappend faults "unplaced: $unplaced"
  }

  if {$level eq "npd_corr"} {
    set srams [masters_of $macros RM_IHPSG13_2P_*]
    set coherent 0
    set noncoherent 0
    foreach inst $srams {
      set name [clean_name [$inst getName]]
      lassign [center [macro_box $inst]] cx cy
      if {[string match *u_noncoherent* $name]} {
        incr noncoherent
        lappend faults {*}[check_orient $inst MX "non-coherent SRAMs lie south, pins up"]
        if {$cy > $die_cy} { lappend faults "$name lies in the north half" }
      } elseif {[string match *u_coherent* $name]} {
        incr coherent
        lappend faults {*}[check_orient $inst R0 "coherent SRAMs lie north, pins down"]
        if {$cy < $die_cy} { lappend faults "$name lies in the south half" }
      } else {
        lappend faults "$name is neither a coherent nor a non-coherent grid"
      }
      if {[regexp {g_lane\[(\d+)\]} $name -> lane]} {
        if {($lane == 0) != ($cx < $die_cx)} {
          lappend faults "$name lies in the wrong half for lane $lane"
        }
      }
    }
    if {$coherent != 2 || $noncoherent != 2} {
      lappend faults "found $coherent coherent and $noncoherent non-coherent SRAMs, planned 2 and 2"
    }
    set text "[llength $srams] SRAMs: coherent R0 north, non-coherent MX south, lane 0 west"
  } else {
    # Partitions by quadrant
    set partitions [masters_of $macros npd_corr]
    set seen {}
    foreach inst $partitions {
      lassign [center [macro_box $inst]] cx cy
      set quadrant [expr {$cy > $die_cy ? "N" : "S"}][expr {$cx > $die_cx ? "E" : "W"}]
      lappend seen $quadrant
      lappend faults {*}[check_orient $inst $quadrant_orient($quadrant) "partition in the $quadrant quadrant"]
    }
    if {[lsort $seen] ne {NE NW SE SW}} {
      lappend faults "partitions lie in quadrants [lsort $seen], one in each planned"
    }

    # Channels between the partitions
    if {[llength $partitions] == 4} {
      foreach inst $partitions {
        lassign [center [macro_box $inst]] cx cy
        set placed([expr {$cy > $die_cy ? "N" : "S"}][expr {$cx > $die_cx ? "E" : "W"}]) [macro_box $inst]
      }
      set vertical   [um [expr {min([lindex $placed(NE) 0], [lindex $placed(SE) 0]) - max([lindex $placed(NW) 2], [lindex $placed(SW) 2])}]]
      set horizontal [um [expr {min([lindex $placed(NW) 1], [lindex $placed(NE) 1]) - max([lindex $placed(SW) 3], [lindex $placed(SE) 3])}]]
      note macros [format "channels: vertical %.1f um, horizontal %.1f um" $vertical $horizontal]
      if {$vertical > $channel_limit_um || $vertical <= 0} {
        lappend faults [format "vertical channel %.1f um, at most %.0f" $vertical $channel_limit_um]
      }
      if {$horizontal > $channel_limit_um || $horizontal <= 0} {
        lappend faults [format "horizontal channel %.1f um, at most %.0f" $horizontal $channel_limit_um]
      }
    }

    # Tone buffers in the south band, west of the channel mouth, pins up
    set buffers [masters_of $macros RM_IHPSG13_1P_*]
    if {[llength $buffers] != 2} {
      lappend faults "found [llength $buffers] tone buffers, planned 2"
    }
    foreach inst $buffers {
      set name [clean_name [$inst getName]]
      lassign [macro_box $inst] x0 y0 x1 y1
      lappend faults {*}[check_orient $inst MX "tone buffers face their pins north"]
      if {[um [expr {$y1 - $die_y0}]] > $south_band_um || $x1 > $die_cx} {
        lappend faults "$name lies outside the south band west of the centre"
      }
    }

    # PLL on the south edge, east of the centre, pins up
    set pll [$block findInst u_pll]
    if {$pll eq "NULL" || $pll eq ""} {
      lappend faults "u_pll is missing"
    } else {
      lassign [macro_box $pll] x0 y0 x1 y1
      lappend faults {*}[check_orient $pll R0 "PLL pins face the core"]
      if {$x0 < $die_cx || [um [expr {$y0 - $die_y0}]] > 2 * $keepout_um} {
        lappend faults "u_pll lies off the south edge east of the centre"
      }
    }
    set text "partitions NW R0, NE MY, SW MX, SE R180, tone buffers MX, PLL R0 south-east"
  }

  if {[llength $faults] == 0} {
    report macros pass $text
  } else {
    foreach fault $faults {
      report macros fail $fault
    }
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set tech [$block getTech]

proc layer_number {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $layer eq ""} {
    return -1
  }
  return [$layer getRoutingLevel]
}

if {[run_item layers]} {
  set signal_limit [layer_number $plan($level,signal_layer)]
  set supply_limit [layer_number $plan($level,supply_layer)]

  # Layer limits that the flow left in the database
  set max_level [$block getMaxRoutingLayer]
  if {$max_level <= 0} {
    report layers fail "the database holds no routing layer limit (set_routing_layers)"
  } elseif {$max_level != $signal_limit} {
    report layers fail "signal routing ends at level $max_level, the plan has $plan($level,signal_layer) (level $signal_limit)"
  } else {
    report layers pass "signal routing ends at $plan($level,signal_layer)"
  }

  # Pins and wires already in the database
  set high_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $signal_limit} {
          lappend high_pins [clean_name [$bterm getName]]
        }
      }
    }
  }
  set high_wires {}
  set high_straps {}
  foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [expr {$special ? $supply_limit : $signal_limit}]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && $layer ne "" && [$layer getRoutingLevel] > $limit} {
          lappend high_straps [clean_name [$net getName]]
          break
        }
      }
    }
    foreach segment [wire_segments $net] {
      set layer [lindex $segment 0]
      if {$layer ne "NULL" && $layer ne "" && [$layer getRoutingLevel] > $limit} {
        lappend high_wires [clean_name [$net getName]]
        break
      }
    }
  }
  if {[llength $high_pins] > 0} {
    report layers fail "[llength $high_pins] pins above $plan($level,signal_layer): [lrange $high_pins 0 4]"
  }
  if {[llength $high_wires] > 0} {
    report layers fail "[llength $high_wires] signal nets above $plan($level,signal_layer): [lrange $high_wires 0 4]"
  }
  if {[llength $high_straps] > 0} {
    report layers fail "[llength [lsort -unique $high_straps]] supply nets above $plan($level,supply_layer)"
  }
  if {[llength $high_pins] + [llength $high_wires] + [llength $high_straps] == 0} {
    report layers pass "pins and signal wires up to $plan($level,signal_layer), supply up to $plan($level,supply_layer)"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne ""}]
}

# Cells that pass a chain on unchanged: buffers, inverters, delay cells and
# lock-up latches
proc pass_through {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_dllrq_* sg13g2_dlhq_*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Next scan element from a net: {scan INST}, {block INST PIN}, {port NAME} or {}
proc next_element {net depth} {
  if {$net eq "NULL" || $net eq "" || $depth > 20} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SCD"} {
      return [list scan $inst]
    }
    if {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* $pin]} {
        return [list block $inst $pin]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[pass_through $inst] && [[$iterm getMTerm] getName] in {A D}} {
      set found [next_element [output_net $inst] [expr {$depth + 1}]]
      if {$found ne {}} {
        return $found
      }
    }
  }
  return {}
}

# Driver of a net. getFirstOutput skips a macro's output whose LEF use is
# CLOCK (u_pll/CLK_OUT), so the pins' directions are read as well.
proc net_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    return $driver
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Clock root of a flop: a port's name, or INSTANCE/PIN of the clock's source,
# traced back through buffers, inverters, delay cells and clock gates
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return none
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [clean_name [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master]} {
      return [clean_name [$source getName]]/[[$driver getMTerm] getName]
    }
    set next ""
    foreach pin {A CLK} {
      set input [$source findITerm $pin]
      if {$input ne "NULL" && $input ne ""} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return none
    }
    set net [$next getNet]
  }
  return none
}

# Follows chains 0 to count-1 of a block from scan_in to scan_out. Gives
# {lengths faults on_chains scan_flops}, with a partition's chains counted
# from its own lengths.
proc trace_chains {block count partition_lengths label expected_roots} {
  set scan_flops 0
  set spares 0
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![is_scan_flop $inst]} continue
    if {![is_spare $inst]} {
      incr scan_flops
    } elseif {[tie_driven [$inst findITerm D]]} {
      incr spares
    } else {
      lappend faults "spare flop [clean_name [$inst getName]] has its data input driven, not tied off"
    }
  }
  note chains "${label}spare scan flops with tied data, left out: $spares"
  set visited [dict create]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || $port eq ""} {
      lappend faults "scan_in\[$chain\] is missing"
      continue
    }
    set net [$port getNet]
    set length 0
    set through {}
    set end ""
    set roots {}
    while {1} {
      set element [next_element $net 0]
      if {$element eq {}} {
        set end "a break after $length flops"
        break
      }
      lassign $element kind inst pin
      if {$kind eq "port"} {
        set end [clean_name $inst]
        break
      }
      if {$kind eq "block"} {
        regexp {\[(\d+)\]} $pin -> index
        set part [clean_name [$inst getName]]
        lappend through "$part/$index"
        if {[dict exists $partition_lengths $index]} {
          incr length [dict get $partition_lengths $index]
        } else {
          lappend faults "no length for chain $index of $part"
        }
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        continue
      }
      if {[dict exists $visited $inst]} {
        set end "a loop at [clean_name [$inst getName]]"
        break
      }
      dict set visited $inst $chain
      dict incr roots [clock_root $inst]
      incr length
      set net [output_net $inst]
    }
    dict set lengths $chain $length
    set text "${label}chain $chain: $length flops"
    if {$through ne {}} {
      append text " through $through"
    }
    if {[dict size $roots] > 0} {
      append text ", clocked from [dict keys $roots]"
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend faults "$text, ends at $end, not scan_out\[$chain\]"
    } elseif {[dict size $roots] > 1} {
      lappend faults "$text crosses clock domains"
    } elseif {[dict size $roots] == 1 && [dict keys $roots] ne [dict get $expected_roots $chain]} {
      lappend faults "$text, not from [dict get $expected_roots $chain]"
    } else {
      note chains $text
    }
  }
  return [list $lengths $faults [dict size $visited] $scan_flops $spares]
}

# The partition shifts on its clk port. At the top chains 0 to 7 shift on the
# main clock from the PLL output and chain 8 on ref_clk.
proc chain_roots {level} {
  global plan
  set roots {}
  for {set chain 0} {$chain < $plan($level,chains)} {incr chain} {
    if {$level eq "npd_corr"} {
      dict set roots $chain clk
    } elseif {$chain == 8} {
      dict set roots $chain ref_clk
    } else {
      dict set roots $chain u_pll/CLK_OUT
    }
  }
  return $roots
}

# Chain lengths against the limit, and every scan flop but the spares on a
# chain
proc chain_faults {lengths on_chains scan_flops limit} {
  set faults {}
  dict for {chain length} $lengths {
    if {$length > $limit} {
      lappend faults "chain $chain holds $length flops, over $limit"
    }
  }
  if {$on_chains != $scan_flops} {
    lappend faults "$on_chains flops on the chains, $scan_flops scan flops in the design less spares"
  }
  return $faults
}

if {[run_item chains]} {
  # The partition's own chains, from its database of the same stage as the
  # input when there is one, else its placed database
  set partition_lengths {}
  if {$level eq "npd_top"} {
    set partition_db build/npd_corr/5_place.odb
    if {[file extension $input] eq ".odb" && [file exists build/npd_corr/[file tail $input]]} {
      set partition_db build/npd_corr/[file tail $input]
    }
    if {[info exists ::env(CHECK_PARTITION)] && $::env(CHECK_PARTITION) ne ""} {
      set partition_db $::env(CHECK_PARTITION)
    }
    if {[file exists $partition_db]} {
      set second [odb::dbDatabase_create]
      odb::read_db $second $partition_db
      lassign [trace_chains [[$second getChip] getBlock] $plan(npd_corr,chains) {} "npd_corr " [chain_roots npd_corr]] \
        partition_lengths partition_faults partition_on_chains partition_flops
      note chains "npd_corr chains read from $partition_db"
      foreach fault [concat $partition_faults \
                       [chain_faults $partition_lengths $partition_on_chains $partition_flops $plan(npd_corr,chain_limit)]] {
        report chains fail "npd_corr: $fault"
      }
    } else {
      report chains fail "$partition_db is missing, so the partitions' chain lengths are unknown"
    }
  }

  lassign [trace_chains $block $plan($level,chains) $partition_lengths "" [chain_roots $level]] lengths faults on_chains scan_flops spares
  if {$scan_flops == 0} {
    report chains fail "the design holds no scan flop"
  } else {
    set faults [concat $faults [chain_faults $lengths $on_chains $scan_flops $chain_limit]]
    if {[llength $faults] == 0} {
      report chains pass "$plan($level,chains) chains hold all $scan_flops scan flops, $spares spares left out, none over $chain_limit"
    } else {
      foreach fault $faults {
        report chains fail $fault
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set passed 0
set failed 0
foreach item $all_items {
  if {![info exists verdict($item)]} continue
  if {$verdict($item) eq "fail"} {
    incr failed
  } else {
    incr passed
  }
}

if {$expect_fail ne {}} {
  set missed {}
  foreach item $expect_fail {
    if {![info exists verdict($item)] || $verdict($item) ne "fail"} {
      lappend missed $item
    }
  }
  if {[llength $missed] == 0} {
    puts "floorplan check $level on $input: the expected failure of $expect_fail was seen"
    exit 0
  }
  puts "floorplan check $level on $input: $missed did not fail as expected"
  exit 1
}

puts "floorplan check $level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
