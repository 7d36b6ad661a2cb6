# ============================================================================
# finish.tcl : fill, final views of the layout, extracted timing
# ============================================================================

source [file dirname [info script]]/open.tcl

open_checkpoint $build/[flow_setting ROUTED 7_route.odb]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only, since the kit's decap cells break Metal1 spacing
set fill_cells [flow_setting FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}]
filler_placement $fill_cells
global_connect

set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill
  }
}
puts "Fill cells: $fill"

# Rows are full when the cells and fill cover them exactly
set covered 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set covered [expr {$covered + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set rows [row_area]
puts [format "Rows %.0f um2, covered %.0f um2" $rows $covered]
if {abs($rows - $covered) > 0.01 * $rows} {
  flow_fault [format "fill leaves %.0f um2 of the rows empty" [expr {$rows - $covered}]]
}

check_legal_placement
check_macros
check_supplies
report_utilization
report_design_area

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Database and DEF are written before extraction, which drops the router's
# patches from the database in memory.
write_def $build/8_final.def
write_verilog -remove_cells $fill_cells $build/$design.v
write_db $build/8_final.odb.partial

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extract_corner_parasitics $build/8_final

puts "Timing on extracted parasitics"
report_corner_slacks
report_timing_summary 5
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
foreach clock [flow_setting CLOCKS_REPORTED] {
  report_clock_arrivals $clock slow
}

if {[llength $::flow_faults] > 0} {
  file rename -force $build/8_final.odb.partial $build/8_final.failed.odb
} else {
  file rename -force $build/8_final.odb.partial $build/8_final.odb
}
finish_stage
