# ============================================================================
# floorplan_keepout_stub.tcl : dead-end branch on the LOCK route
# ============================================================================
# expect: pll_lock wire Metal2 at \(1845\.980 225\.140\) \(1849\.180 225\.340\) um, a dead end
# Sourced by the floorplan check on the top's final database. A 3 um Metal2
# branch leaves the pll_lock route 15 um north of the LOCK pin and ends in the
# keep-out. It stays within the pin corridor but leads to no pin, so the
# keep-out item must fail.
set edited_block [ord::get_db_block]
set dbu [$edited_block getDbUnitsPerMicron]
set net [$edited_block findNet pll_lock]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "no routed net pll_lock"
}
set pin_box [[[$edited_block findInst u_pll] findITerm LOCK] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {[$pin_box yMax] + 15 * $dbu}]
set layer [[[$edited_block getDataBase] getTech] findLayer Metal2]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 3 * $dbu}] $y
$encoder end
