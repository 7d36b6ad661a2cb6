# ============================================================================
# spares.tcl : spare cell clusters for metal-only ECOs
# ============================================================================

# Each cluster holds the cells below, with every data input tied low and the
# flops' reset tied high, so that a metal-only ECO can take any of them over.
# The flops are scan flops outside the chains. Their clock pins join the
# level's root clock net, since a tied clock pin leaves the register
# unclocked, which the constraint check rejects, and the tree then balances
# them with the other registers.
set spare_kit {
  inv_1     sg13g2_inv_1      {A}
  inv_2     sg13g2_inv_2      {A}
  nand2_0   sg13g2_nand2_1    {A B}
  nand2_1   sg13g2_nand2_1    {A B}
  nor2_0    sg13g2_nor2_1     {A B}
  nor2_1    sg13g2_nor2_1     {A B}
  mux2      sg13g2_mux2_1     {A0 A1 S}
  buf_0     sg13g2_buf_2      {A}
  buf_1     sg13g2_buf_2      {A}
  flop_0    sg13g2_sdfrbpq_1  {D SCD SCE}
  flop_1    sg13g2_sdfrbpq_1  {D SCD SCE}
}
set spare_high_pins {flop_0 RESET_B flop_1 RESET_B}
set spare_clock_pins {flop_0 CLK flop_1 CLK}

# Each tie cell drives at most this many pins, the kit's fanout limit.
set spare_tie_fanout 8

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Root clock net, from a port or a macro's output pin
set clock_source [flow_setting SPARE_CLOCK clk]
if {[string first / $clock_source] >= 0} {
  set clock_net [sta::sta_to_db_net [get_nets -of_objects [get_pins $clock_source]]]
} else {
  set clock_net [[$block findBTerm $clock_source] getNet]
}
if {$clock_net eq "NULL" || $clock_net eq ""} {
  error "no clock net at $clock_source for the spare flops"
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell master $name is not in the libraries"
  }
  return $master
}

# Area of one cluster with its tie cells, in um2
set tie_low  [spare_master sg13g2_tielo]
set tie_high [spare_master sg13g2_tiehi]
set cluster_area 0.0
set low_pins 0
foreach {role cell pins} $spare_kit {
  set master [spare_master $cell]
  set cluster_area [expr {$cluster_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr low_pins [llength $pins]
}
set low_ties [expr {int(ceil(double($low_pins) / $spare_tie_fanout))}]
set cluster_area [expr {$cluster_area + $low_ties * [microns [$tie_low getWidth]] * [microns [$tie_low getHeight]] \
  + [microns [$tie_high getWidth]] * [microns [$tie_high getHeight]]}]

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------
# The share of the level's cell area gives the number of clusters. The
# placed cells are split into columns of equal count, and each column into
# rows of equal count, so the clusters follow the logic's density. Each
# cluster sits at the median of its group.
set logic [logic_area]
set share [flow_setting SPARE_SHARE 0.01]
set clusters [expr {max(1, int(round($share * $logic / $cluster_area)))}]
set columns [expr {max(1, int(round(sqrt($clusters * 1.5))))}]
set columns [expr {min($columns, $clusters)}]

set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend points [list $x $y]
}
if {[llength $points] < $clusters} {
  error "[llength $points] placed cells cannot hold $clusters spare clusters"
}
set points [lsort -integer -index 0 $points]

set sites {}
set made 0
for {set column 0} {$column < $columns} {incr column} {
  # Clusters left are shared out over the columns left.
  set in_column [expr {int(round(double($clusters - $made) / ($columns - $column)))}]
  set first [expr {int(double($column) * [llength $points] / $columns)}]
  set last  [expr {int(double($column + 1) * [llength $points] / $columns) - 1}]
  set group [lsort -integer -index 1 [lrange $points $first $last]]
  for {set row 0} {$row < $in_column} {incr row} {
    set lower [expr {int(double($row) * [llength $group] / $in_column)}]
    set upper [expr {int(double($row + 1) * [llength $group] / $in_column) - 1}]
    set part  [lrange $group $lower $upper]
    set xs [lsort -integer [lmap point $part {lindex $point 0}]]
    set ys [lsort -integer [lmap point $part {lindex $point 1}]]
    set middle [expr {[llength $part] / 2}]
    lappend sites [list [lindex $xs $middle] [lindex $ys $middle]]
  }
  incr made $in_column
}

# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------
# The cells go to their cluster's site as placed, and detailed placement
# legalizes them with the rest. The combinational spares and every tie net
# are kept from repair, which would otherwise remove or buffer them. The
# flops stay free, because the clock tree builder stops on a register that
# must not be touched.

proc spare_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

set spare_cells {}
set spare_nets {}
set index 0
foreach site $sites {
  lassign $site x y
  set prefix spare_$index

  set low_nets {}
  for {set tie 0} {$tie < $low_ties} {incr tie} {
    set cell [odb::dbInst_create $block $tie_low ${prefix}_tielo_$tie]
    set net  [spare_net ${prefix}_low_$tie]
    [$cell findITerm L_LO] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend low_nets $net
    lappend spare_cells $cell
    lappend spare_nets $net
  }
  set high_cell [odb::dbInst_create $block $tie_high ${prefix}_tiehi]
  set high_net  [spare_net ${prefix}_high]
  [$high_cell findITerm L_HI] connect $high_net
  $high_cell setLocation $x $y
  $high_cell setPlacementStatus PLACED
  lappend spare_cells $high_cell
  lappend spare_nets $high_net

  set tied 0
  foreach {role cell pins} $spare_kit {
    set inst [odb::dbInst_create $block [spare_master $cell] ${prefix}_$role]
    foreach pin $pins {
      [$inst findITerm $pin] connect [lindex $low_nets [expr {$tied / $spare_tie_fanout}]]
      incr tied
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spare_cells $inst
  }
  foreach {role pin} $spare_high_pins {
    [[$block findInst ${prefix}_$role] findITerm $pin] connect $high_net
  }
  foreach {role pin} $spare_clock_pins {
    [[$block findInst ${prefix}_$role] findITerm $pin] connect $clock_net
  }
  incr index
}

# Supply pins are joined here, because global_connect passes over cells that
# must not be touched.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach inst $spare_cells {
  [$inst findITerm VDD] connect $vdd
  [$inst findITerm VSS] connect $vss
  if {![string match *_flop_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net $spare_nets {
  set_dont_touch [get_nets [$net getName]]
}

puts [format "Spare cells: %d clusters of %.0f um2, %d cells, %.0f um2 (%.2f%% of %.0f um2)" \
  [llength $sites] $cluster_area [llength $spare_cells] [expr {[llength $sites] * $cluster_area}] \
  [expr {100.0 * [llength $sites] * $cluster_area / $logic}] $logic]
set index 0
foreach site $sites {
  puts [format "  spare_%-4d at (%8.1f, %8.1f) um" $index [expr {double([lindex $site 0]) / $dbu}] \
    [expr {double([lindex $site 1]) / $dbu}]]
  incr index
}
