# ============================================================================
# image.tcl : small layout picture of a level
# ============================================================================

set source 5_place.odb
if {[info exists ::env(IMAGE_SOURCE)]} {
  set source $::env(IMAGE_SOURCE)
}
set stage [lindex [split [file rootname $source] _] end]
read_db $::env(BUILD_DIR)/$source

# Cells and macros, without wires, tracks and names
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# One colour for each group of instances, by instance path prefix
# The database keeps the brackets of generate blocks escaped.
set groups {}
if {[info exists ::env(IMAGE_GROUPS)]} {
  set groups $::env(IMAGE_GROUPS)
}
set colour 0
foreach prefix $groups {
  set pattern [string map [list "\[" "\\\\\[" "\]" "\\\\\]"] $prefix]*
  select -type Inst -name $pattern -highlight $colour
  incr colour
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -width 700 $::env(BUILD_DIR)/$::env(DESIGN)_$stage.png
