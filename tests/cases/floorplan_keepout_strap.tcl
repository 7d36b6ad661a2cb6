# ============================================================================
# floorplan_keepout_strap.tcl : avdd strap laid across the keep-out
# ============================================================================
# expect: FAIL +keepout +avdd crosses the keep-out edge 3 times for 1 pin
# Sourced by the floorplan check on the top's final database. A TopMetal2
# strap of avdd, the net of the PLL's AVDD pin, runs east to west through the
# south strip of the keep-out, 20 um past it on each side and clear of the
# avdd feed below it. It belongs to a PLL net but leads to no pin, so the
# keep-out item must fail.
set edited_block [ord::get_db_block]
set dbu [$edited_block getDbUnitsPerMicron]
set net [$edited_block findNet avdd]
if {$net eq "NULL"} {
  error "no net avdd"
}
set pll_body [[$edited_block findInst u_pll] getBBox]
set layer [[[$edited_block getDataBase] getTech] findLayer TopMetal2]
set strap [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $strap $layer \
  [expr {[$pll_body xMin] - 50 * $dbu}] [expr {[$pll_body yMin] - 18 * $dbu}] \
  [expr {[$pll_body xMax] + 50 * $dbu}] [expr {[$pll_body yMin] - 12 * $dbu}] STRIPE
