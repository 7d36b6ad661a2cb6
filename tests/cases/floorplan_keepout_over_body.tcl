# ============================================================================
# floorplan_keepout_over_body.tcl : LOCK net strap reaching over the PLL
# ============================================================================
# expect: FAIL +keepout +1 shapes lie over the PLL beyond its pins
# Sourced by the floorplan check on the top's final database. A 2 um
# TopMetal1 strap of pll_lock, centred on the LOCK pin, starts 4 um inside
# the PLL's north edge and ends 10 um north of it. Only a wire landing on its
# pin, on the pin's layer, may lie over the body, so the keep-out item must
# fail.
set edited_block [ord::get_db_block]
set dbu [$edited_block getDbUnitsPerMicron]
set net [$edited_block findNet pll_lock]
if {$net eq "NULL"} {
  error "no net pll_lock"
}
set pll_body [[$edited_block findInst u_pll] getBBox]
set pin_box [[[$edited_block findInst u_pll] findITerm LOCK] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set layer [[[$edited_block getDataBase] getTech] findLayer TopMetal1]
set strap [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $strap $layer [expr {$x - $dbu}] [expr {[$pll_body yMax] - 4 * $dbu}] \
  [expr {$x + $dbu}] [expr {[$pll_body yMax] + 10 * $dbu}] STRIPE
