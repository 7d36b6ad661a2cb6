# ============================================================================
# congestion_image.tcl : trial global route, central channel picture
# ============================================================================

set common [file join [file dirname [info script]] .. common]
source $common/kit.tcl
source $common/reports.tcl
set level_dir $::env(LEVEL_DIR)
set build     $::env(BUILD_DIR)

read_db $build/6_cts.odb
set_routing_layers -signal [flow_setting SIGNAL_LAYERS Metal2-Metal5]

# The route stage's blockages, diodes and layer adjustments, and nothing
# written back
source $level_dir/route_prepare.tcl
foreach {layer adjustment} [flow_setting ROUTE_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $build/congestion.rpt

# Routing congestion over the central channel, from the die's south edge to
# its north edge, with the partitions' inner edges beside it
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild

set block [ord::get_db_block]
set die   [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set area [list [expr {$centre_x - 250}] 0 [expr {$centre_x + 250}] [microns [$die yMax]]]
save_image -area $area -width 400 $build/congestion.png
