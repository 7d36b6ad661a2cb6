# ============================================================================
# floorplan_keepout_cell.tcl : one clock balance stage moved into the keep-out
# ============================================================================
# expect: FAIL +keepout +1 instances lie in the keep-out: clock_stage_0
# Sourced by the floorplan check on the top's final database. The first
# clock balance stage is moved 10 um north of the PLL, inside its 30 um
# keep-out, so the keep-out item must fail.
set edited_block [ord::get_db_block]
set moved [$edited_block findInst clock_stage_0]
if {$moved eq "NULL"} {
  error "no instance clock_stage_0"
}
set pll_body [[$edited_block findInst u_pll] getBBox]
$moved setLocation [expr {([$pll_body xMin] + [$pll_body xMax]) / 2}] \
  [expr {[$pll_body yMax] + 10 * [$edited_block getDbUnitsPerMicron]}]
$moved setPlacementStatus PLACED
