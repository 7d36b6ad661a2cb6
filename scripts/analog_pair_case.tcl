# ============================================================================
# analog_pair_case.tcl : small database for an analog pair case
# ============================================================================

# The case file gives the die, the PLL's place and the nets' pins, straps and
# vias in um; this writes them into a database of a top with the PLL alone.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef views/pll_122m88.lef

source $::env(ANALOG_CASE)

set db    [ord::get_db]
set tech  [$db getTech]
set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip npd_top]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Die and PLL
set area [odb::Rect]
$area init 0 0 [um [lindex $die 0]] [um [lindex $die 1]]
$block setDieArea $area

set pll [odb::dbInst_create $block [$db findMaster pll_122m88] u_pll]
$pll setLocation [um [lindex $pll_location 0]] [um [lindex $pll_location 1]]
$pll setPlacementStatus FIRM

# Supply nets on the PLL's analog pins
foreach {net_name pin_name type} {avdd AVDD POWER avss AVSS GROUND} {
  set net [odb::dbNet_create $block $net_name]
  $net setSpecial
  $net setSigType $type
  [$pll findITerm $pin_name] connect $net
}

# Die pins
foreach pin $pins {
  lassign $pin net_name layer_name x0 y0 x1 y1
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] [um $x0] [um $y0] [um $x1] [um $y1]
  $bpin setPlacementStatus FIRM
}

# Straps
foreach strap $straps {
  lassign $strap net_name layer_name x0 y0 x1 y1
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $wire [$tech findLayer $layer_name] [um $x0] [um $y0] [um $x1] [um $y1] STRIPE
}

# Vias: a row of cuts with 0.5 um of enclosure on the layers below and above
set count 0
foreach entry $vias {
  lassign $entry net_name cut_name x y cuts
  set cut [$tech findLayer $cut_name]
  set size [$cut getWidth]
  set pitch [expr {2 * $size}]
  set via [odb::dbVia_create $block via[incr count]]
  set left [expr {-($cuts * $pitch - $pitch + $size) / 2}]
  for {set k 0} {$k < $cuts} {incr k} {
    set cx [expr {$left + $k * $pitch}]
    odb::dbBox_create $via $cut $cx [expr {-$size / 2}] [expr {$cx + $size}] [expr {$size / 2}]
  }
  set margin [um 0.5]
  foreach layer [list [$cut getLowerLayer] [$cut getUpperLayer]] {
    odb::dbBox_create $via $layer [expr {$left - $margin}] [expr {-$size / 2 - $margin}] \
      [expr {-$left + $margin}] [expr {$size / 2 + $margin}]
  }
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $wire $via [um $x] [um $y] STRIPE
}

write_db $::env(ANALOG_CASE_ODB)
