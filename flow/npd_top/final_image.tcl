# ============================================================================
# final_image.tcl : small layout picture of the finished top
# ============================================================================

read_db $::env(BUILD_DIR)/8_final.odb

# Cells, macros and the supply straps, without signal wires and fill
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Units of the top by colour
set colour 0
foreach prefix {u_tone_in u_tbuf u_seq u_bcast u_collect u_rpt_queue u_reg u_pll_ctl} {
  select -type Inst -name $prefix* -highlight $colour
  incr colour
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 800 \
  $::env(BUILD_DIR)/$::env(DESIGN)_final.png
