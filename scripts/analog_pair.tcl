# ============================================================================
# analog_pair.tcl : analog supply pair resistance, drop and current density
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts "ANALOG PAIR FAIL: cannot run: $message"
  exit 1
}

set database   [setting ANALOG_ODB build/npd_top/8_final.odb]
set tech_lef   [setting ANALOG_TECH_LEF [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set current_ma [setting ANALOG_CURRENT_MA 3.0]
set limit_mv   [setting ANALOG_LIMIT_MV 12.0]
set pll_name   [setting ANALOG_PLL u_pll]

foreach path [list $database $tech_lef] {
  if {![file readable $path]} {
    cannot_run "missing $path"
  }
}

# ----------------------------------------------------------------------------
# Technology LEF: sheet and cut resistance, DC current limits
# ----------------------------------------------------------------------------
# A cut layer's DCCURRENTDENSITY is in mA per um2 of cut, so the limit of one
# cut is that value times the cut's area.
set handle [open $tech_lef]
set layer ""
while {[gets $handle line] >= 0} {
  regsub {#.*} $line "" line
  set line [string trim $line]
  if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
    set layer $name
    continue
  }
  if {$layer eq ""} {
    continue
  }
  if {[regexp "^END\\s+$layer\$" $line]} {
    set layer ""
  } elseif {[regexp {^TYPE\s+(\S+)\s*;} $line -> type]} {
    set layer_type($layer) $type
  } elseif {[regexp {^RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    set sheet($layer) $value
  } elseif {[regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    set cut_resistance($layer) $value
  } elseif {[regexp {^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    set dc_limit($layer) $value
  } elseif {[regexp {^DCCURRENTDENSITY} $line]} {
    set dc_table($layer) 1
  } elseif {[regexp {^WIDTH\s+([0-9.eE+-]+)\s*;} $line -> value] && ![info exists cut_width($layer)]} {
    set cut_width($layer) $value
  }
}
close $handle

proc layer_value {table layer what} {
  upvar #0 $table values
  if {![info exists values($layer)]} {
    if {[info exists ::dc_table($layer)] && $table eq "dc_limit"} {
      cannot_run "the DC limit of $layer is a table, which this script does not read"
    }
    cannot_run "no $what for $layer in $::tech_lef"
  }
  return $values($layer)
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "no block in $database"
}
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set pll  [$block findInst $pll_name]
if {$pll eq "NULL"} {
  cannot_run "no instance $pll_name in $database"
}
puts "ANALOG database $database, die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Resistor network of one net
# ----------------------------------------------------------------------------
proc new_node {} {
  global parent
  set node [array size parent]
  set parent($node) $node
  return $node
}

proc find {node} {
  global parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

proc join_nodes {a b} {
  global parent
  set parent([find $a]) [find $b]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 > $x1 || $y0 > $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Position along a wire's axis of a point, held inside the wire
proc along {wire x y} {
  lassign [dict get $wire box] x0 y0 x1 y1
  if {[dict get $wire horizontal]} {
    return [expr {min(max($x, $x0), $x1)}]
  }
  return [expr {min(max($y, $y0), $y1)}]
}

# Returns {resistance_ohm segments fault}; each segment is
# {kind layer width_or_cuts length_um resistance_ohm current_ma limit_ma}.
proc pair_network {net_name pin_name} {
  global block pll die current_ma parent sheet cut_resistance dc_limit cut_width layer_type
  array unset parent
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    cannot_run "no net $net_name"
  }

  # The net reaches the PLL pin and nothing else
  set iterms {}
  foreach iterm [$net getITerms] {
    lappend iterms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set expected "[$pll getName]/$pin_name"
  if {$iterms ne [list $expected]} {
    return [list 0 {} "$net_name connects [llength $iterms] pins ([join [lrange $iterms 0 3] { }]), not $expected alone"]
  }
  if {[$net getWire] ne "NULL"} {
    cannot_run "$net_name has signal wiring, which this script does not read"
  }

  # Terminals: die pins on the south edge, and the PLL pin
  set source [new_node]
  set sink   [new_node]
  set terminals {}
  set south [um [$die yMin]]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        if {abs([lindex $rect 1] - $south) > 1e-3} {
          return [list 0 {} "pin [$bterm getName] of $net_name is not on the south edge"]
        }
        # The outside supply joins the pin at the die edge
        set edge [list [expr {([lindex $rect 0] + [lindex $rect 2]) / 2}] $south]
        lappend terminals [dict create node $source layer [[$box getTechLayer] getName] box $rect point $edge]
      }
    }
  }
  if {[llength $terminals] == 0} {
    return [list 0 {} "$net_name has no die pin"]
  }
  foreach geometry [[$pll findITerm $pin_name] getGeometries] {
    lassign $geometry layer rect
    set box [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
    lappend terminals [dict create node $sink layer [$layer getName] box $box point {}]
  }

  # Wires and vias of the special wiring
  set wires {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        set cuts 0
        set cut_layer ""
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "CUT"} {
            incr cuts
            set cut_layer [$layer getName]
          }
        }
        if {$cuts == 0} {
          cannot_run "via [$via getName] of $net_name has no cut"
        }
        lappend vias [dict create x [um $x] y [um $y] cuts $cuts cut $cut_layer \
                        bottom [[$via getBottomLayer] getName] top [[$via getTopLayer] getName]]
      } else {
        set box [list [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]
        lassign $box x0 y0 x1 y1
        set horizontal [expr {($x1 - $x0) >= ($y1 - $y0)}]
        set width [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
        lappend wires [dict create layer [[$sbox getTechLayer] getName] box $box \
                         horizontal $horizontal width $width points {}]
      }
    }
  }
  if {[llength $wires] == 0} {
    return [list 0 {} "$net_name has no special wiring"]
  }

  set resistors {}

  # Wires meet terminals
  for {set i 0} {$i < [llength $wires]} {incr i} {
    set wire [lindex $wires $i]
    foreach terminal $terminals {
      if {[dict get $terminal layer] ne [dict get $wire layer]} continue
      set common [overlap [dict get $terminal box] [dict get $wire box]]
      if {$common eq ""} continue
      set point [dict get $terminal point]
      if {$point eq ""} {
        lassign $common x0 y0 x1 y1
        set point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      }
      dict lappend wire points [list [along $wire {*}$point] [dict get $terminal node]]
    }
    lset wires $i $wire
  }

  # Wires meet wires of their layer
  for {set i 0} {$i < [llength $wires]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $wires]} {incr j} {
      set a [lindex $wires $i]
      set b [lindex $wires $j]
      if {[dict get $a layer] ne [dict get $b layer]} continue
      set common [overlap [dict get $a box] [dict get $b box]]
      if {$common eq ""} continue
      lassign $common x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set node [new_node]
      dict lappend a points [list [along $a $x $y] $node]
      dict lappend b points [list [along $b $x $y] $node]
      lset wires $i $a
      lset wires $j $b
    }
  }

  # Vias join the wires or terminals under and over their centre
  foreach via $vias {
    set x [dict get $via x]
    set y [dict get $via y]
    set ends {}
    foreach side {bottom top} {
      set node [new_node]
      lappend ends $node
      set layer [dict get $via $side]
      for {set i 0} {$i < [llength $wires]} {incr i} {
        set wire [lindex $wires $i]
        if {[dict get $wire layer] ne $layer} continue
        if {[overlap [dict get $wire box] [list $x $y $x $y]] eq ""} continue
        dict lappend wire points [list [along $wire $x $y] $node]
        lset wires $i $wire
      }
      # A die pin is entered at its edge, so only the PLL pin takes a via directly
      foreach terminal $terminals {
        if {[dict get $terminal layer] ne $layer || [dict get $terminal point] ne ""} continue
        if {[overlap [dict get $terminal box] [list $x $y $x $y]] ne ""} {
          join_nodes $node [dict get $terminal node]
        }
      }
    }
    set cut [dict get $via cut]
    set cuts [dict get $via cuts]
    set area [expr {[layer_value cut_width $cut "cut width"] ** 2}]
    lappend resistors [list {*}$ends [expr {[layer_value cut_resistance $cut "cut resistance"] / $cuts}] \
                         via $cut $cuts 0 [expr {[layer_value dc_limit $cut "DC current limit"] * $area * $cuts}]]
  }

  # Each wire becomes a chain of resistors between the points on it
  foreach wire $wires {
    set layer [dict get $wire layer]
    set width [dict get $wire width]
    set points [lsort -real -index 0 [dict get $wire points]]
    for {set k 1} {$k < [llength $points]} {incr k} {
      lassign [lindex $points [expr {$k - 1}]] t0 a
      lassign [lindex $points $k] t1 b
      if {$t1 - $t0 < 1e-6} {
        join_nodes $a $b
        continue
      }
      set length [expr {$t1 - $t0}]
      lappend resistors [list $a $b [expr {[layer_value sheet $layer "sheet resistance"] * $length / $width}] \
                           wire $layer $width $length [expr {[layer_value dc_limit $layer "DC current limit"] * $width}]]
    }
  }

  # Nodes that share a place are one node
  set network {}
  foreach resistor $resistors {
    set a [find [lindex $resistor 0]]
    set b [find [lindex $resistor 1]]
    if {$a != $b} {
      lappend network [lreplace $resistor 0 1 $a $b]
    }
  }
  set source [find $source]
  set sink [find $sink]
  if {$source == $sink} {
    return [list 0 {} "$net_name pin and PLL pin are one shape"]
  }

  # Nodes reached from the die pin
  set reached [list $source]
  set changed 1
  while {$changed} {
    set changed 0
    foreach resistor $network {
      lassign $resistor a b
      set in_a [expr {$a in $reached}]
      set in_b [expr {$b in $reached}]
      if {$in_a != $in_b} {
        lappend reached [expr {$in_a ? $b : $a}]
        set changed 1
      }
    }
  }
  if {$sink ni $reached} {
    return [list 0 {} "$net_name is open between its die pin and $expected"]
  }

  # Nodal analysis with the PLL pin at 0 V and the current into the die pin
  set unknowns {}
  foreach node $reached {
    if {$node != $sink} {
      lappend unknowns $node
    }
  }
  set count [llength $unknowns]
  for {set i 0} {$i < $count} {incr i} {
    set index([lindex $unknowns $i]) $i
    for {set j 0} {$j <= $count} {incr j} {
      set matrix($i,$j) 0.0
    }
  }
  set matrix($index($source),$count) $current_ma
  foreach resistor $network {
    lassign $resistor a b ohm
    if {$a ni $reached} continue
    set conductance [expr {1.0 / $ohm}]
    foreach {p q} [list $a $b $b $a] {
      if {$p == $sink} continue
      set matrix($index($p),$index($p)) [expr {$matrix($index($p),$index($p)) + $conductance}]
      if {$q != $sink} {
        set matrix($index($p),$index($q)) [expr {$matrix($index($p),$index($q)) - $conductance}]
      }
    }
  }
  for {set k 0} {$k < $count} {incr k} {
    set pivot $k
    for {set i [expr {$k + 1}]} {$i < $count} {incr i} {
      if {abs($matrix($i,$k)) > abs($matrix($pivot,$k))} {
        set pivot $i
      }
    }
    if {abs($matrix($pivot,$k)) < 1e-12} {
      cannot_run "the network of $net_name is singular"
    }
    if {$pivot != $k} {
      for {set j 0} {$j <= $count} {incr j} {
        set swap $matrix($k,$j)
        set matrix($k,$j) $matrix($pivot,$j)
        set matrix($pivot,$j) $swap
      }
    }
    for {set i [expr {$k + 1}]} {$i < $count} {incr i} {
      set factor [expr {$matrix($i,$k) / $matrix($k,$k)}]
      if {$factor == 0.0} continue
      for {set j $k} {$j <= $count} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($k,$j)}]
      }
    }
  }
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set sum $matrix($i,$count)
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set sum [expr {$sum - $matrix($i,$j) * $volts([lindex $unknowns $j])}]
    }
    set volts([lindex $unknowns $i]) [expr {$sum / $matrix($i,$i)}]
  }
  set volts($sink) 0.0

  # Current in each segment, in mA, from the node voltages in mV
  set segments {}
  foreach resistor $network {
    lassign $resistor a b ohm kind layer size length limit
    if {$a ni $reached} continue
    set current [expr {abs($volts($a) - $volts($b)) / $ohm}]
    lappend segments [list $kind $layer $size $length $ohm $current $limit]
  }
  return [list [expr {$volts($source) / $current_ma}] $segments ""]
}

# ----------------------------------------------------------------------------
# Both nets
# ----------------------------------------------------------------------------
set faults {}
set total 0.0
set worst_use -1.0
set worst_text ""
foreach {net_name pin_name} {avdd AVDD avss AVSS} {
  lassign [pair_network $net_name $pin_name] ohm segments fault
  if {$fault ne ""} {
    lappend faults $fault
    continue
  }
  set resistance($net_name) $ohm
  set total [expr {$total + $ohm}]
  puts [format "ANALOG net %-4s %8.4f ohm, %d segments" $net_name $ohm [llength $segments]]
  foreach segment $segments {
    lassign $segment kind layer size length ohm current limit
    set use [expr {$current / $limit}]
    set shape [expr {$kind eq "wire" ? [format "%7.3f um wide, %8.2f um" $size $length] : [format "%4d cuts" $size]}]
    set text [format "%-4s %-4s %-9s %-26s %8.4f ohm %7.3f mA, limit %8.3f mA (%.0f%%)" \
                $net_name $kind $layer $shape $ohm $current $limit [expr {100 * $use}]]
    puts "ANALOG segment $text"
    if {$use > 1.0} {
      lappend faults "current density of $net_name $layer [format %.0f [expr {100 * $use}]]% of the LEF limit"
    }
    if {$use > $worst_use} {
      set worst_use $use
      set worst_text "$net_name $layer"
    }
  }
}
if {[array size resistance] == 2} {
  set drop [expr {$total * $current_ma}]
  if {$drop > $limit_mv} {
    lappend faults [format "drop %.2f mV over %.1f" $drop $limit_mv]
  }
}

set figure [format "drop %s mV at %.1f mA (limit %.1f), avdd %s ohm, avss %s ohm, worst current density %s" \
              [expr {[array size resistance] == 2 ? [format %.2f [expr {$total * $current_ma}]] : "-"}] \
              $current_ma $limit_mv \
              [expr {[info exists resistance(avdd)] ? [format %.4f $resistance(avdd)] : "-"}] \
              [expr {[info exists resistance(avss)] ? [format %.4f $resistance(avss)] : "-"}] \
              [expr {$worst_use >= 0 ? [format "%.0f%% of the LEF limit (%s)" [expr {100 * $worst_use}] $worst_text] : "-"}]]
if {[llength $faults] > 0} {
  puts "ANALOG PAIR FAIL: [join $faults {; }] ($figure)"
} else {
  puts "ANALOG PAIR PASS: $figure"
}
