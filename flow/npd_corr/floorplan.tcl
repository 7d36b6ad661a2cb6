# ============================================================================
# floorplan.tcl : npd_corr outline from its SRAMs and logic area
# ============================================================================

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Grid SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 4} {
  error "npd_corr holds [llength $srams] grid SRAMs, the floorplan has room for 4"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Halos
# The pin edge faces the logic band and keeps a short strip for the Metal2
# escapes. The facing sides of the two SRAMs in a row leave a channel between
# them. The outer sides lie on the core edge.
set halo_pins  [flow_setting SRAM_HALO_PINS 10]
set halo_sides [flow_setting SRAM_HALO_SIDES 20]

# Margin between die and core, for the pins on the east edge
set margin_x [expr {10 * $site_width}]
set margin_y $row_height

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Width: two SRAMs side by side with their channel
# ----------------------------------------------------------------------------

set east_sram_x [snap_up [expr {$sram_width + 2 * $halo_sides}] $site_width]
set core_width  [snap_up [expr {$east_sram_x + $sram_width}] $site_width]

# ----------------------------------------------------------------------------
# Height: logic band for the target utilization after growth
# ----------------------------------------------------------------------------

# Scan flops, spare cells, the clock tree and timing repair grow the
# synthesized area before routing, so the core is sized for the grown area.
# The free area is the core less the SRAM rows, and the row count is the
# largest that keeps the routed partition at or above the target.
set synth_area  [logic_area]
set growth      [flow_setting AREA_GROWTH 1.25]
set target      [flow_setting TARGET_UTILIZATION 0.52]
set grown_area  [expr {$synth_area * $growth}]
set free_area   [expr {$grown_area / $target}]

# Height the SRAM rows take from the core. The south SRAMs sit on the core
# edge and lose their height and the pin-edge halo. The north SRAMs have
# their pin edge on a row boundary, so they lose their own rows and the halo
# below them, and their halo above ends at the core edge.
set sram_rows    [expr {int(ceil($sram_height / $row_height))}]
set halo_rows    [expr {int(ceil($halo_pins / $row_height))}]
set south_rows   [expr {int(ceil(($sram_height + $halo_pins) / $row_height))}]
set north_rows   [expr {$sram_rows + $halo_rows}]
set south_block  [expr {$sram_height + $halo_pins}]
set north_block  [expr {$sram_rows * $row_height + $halo_pins}]
set target_rows  [expr {int(floor(($free_area / $core_width + $south_block + $north_block) / $row_height))}]

# The specification's die-area goal caps the row count. Where the cap binds,
# the routed partition lies a little over the target.
set die_limit    [flow_setting DIE_AREA_LIMIT 0]
set limit_rows   $target_rows
if {$die_limit > 0} {
  set limit_rows [expr {int(floor(($die_limit / ($core_width + 2 * $margin_x) - 2 * $margin_y) / $row_height))}]
}
set core_rows    [expr {min($target_rows, $limit_rows)}]
set band_rows    [expr {$core_rows - $south_rows - $north_rows}]
set core_height  [expr {$core_rows * $row_height}]
set core_free    [expr {$core_width * ($core_height - $south_block - $north_block)}]

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts "Outline derivation"
puts [format "  %-40s %10.2f um" "SRAM width" $sram_width]
puts [format "  %-40s %10.2f um" "SRAM height" $sram_height]
puts [format "  %-40s %10.2f um" "halo on the pin edge" $halo_pins]
puts [format "  %-40s %10.2f um" "halo on the facing sides" $halo_sides]
puts [format "  %-40s %10.2f um" "core width (2 SRAMs and channel)" $core_width]
puts [format "  %-40s %10.0f um2" "synthesized standard-cell area" $synth_area]
puts [format "  %-40s %10.2f" "growth to routing" $growth]
puts [format "  %-40s %10.0f um2" "grown standard-cell area" $grown_area]
puts [format "  %-40s %10.2f" "target partition utilization" $target]
puts [format "  %-40s %10.0f um2" "free area needed" $free_area]
puts [format "  %-40s %10.0f um2" "SRAM rows, south and north, with halos" \
  [expr {$core_width * ($south_block + $north_block)}]]
puts [format "  %-40s %10d (%.2f um)" "rows under the south SRAMs and halo" $south_rows \
  [expr {$south_rows * $row_height}]]
puts [format "  %-40s %10d (%.2f um)" "rows under the north SRAMs and halo" $north_rows \
  [expr {$north_rows * $row_height}]]
puts [format "  %-40s %10d" "rows at the target utilization" $target_rows]
puts [format "  %-40s %10.0f um2" "die-area goal" $die_limit]
puts [format "  %-40s %10d" "rows within the die-area goal" $limit_rows]
puts [format "  %-40s %10d (%.2f um)" "core rows" $core_rows $core_height]
puts [format "  %-40s %10d (%.2f um)" "logic band rows" $band_rows [expr {$band_rows * $row_height}]]
puts [format "  %-40s %10.0f um2" "free area of the core" $core_free]
puts [format "  %-40s %10.1f %%" "utilization of the grown area" [expr {100.0 * $grown_area / $core_free}]]
puts [format "  %-40s %10.2f x %.2f um" "core" $core_width $core_height]
puts [format "  %-40s %10.2f x %.2f um" "die" $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
