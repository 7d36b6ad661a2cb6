# ============================================================================
# floorplan.tcl : npd_top outline derived from the partition
# ============================================================================

# Partition outline from its abstract
set corr_master [[ord::get_db] findMaster npd_corr]
if {$corr_master eq "NULL"} {
  error "npd_corr abstract is not loaded"
}
set corr_width  [microns [$corr_master getWidth]]
set corr_height [microns [$corr_master getHeight]]

# Bands and channels
set edge_x         20.16
set edge_y         22.68
set south_band     300.0
set cross_channel  100.0
set north_band     100.0
set centre_channel 100.0
set aspect_ratio   1.3

# Height from the stack of bands, width from the aspect ratio, and the side
# strips take what is left. The edge margins are whole sites and rows, and
# the die snaps to 0.96 in x and 0.42 in y, so that the tracks start at the
# die origin and the centre line lies on a track.
set core_height [expr {$south_band + 2 * $corr_height + $cross_channel + $north_band}]
set die_height  [expr {0.42 * ceil((2 * $edge_y + $core_height) / 0.42)}]
set die_width   [expr {0.96 * round($aspect_ratio * $die_height / 0.96)}]
set side_strip  [expr {($die_width - 2 * $corr_width - $centre_channel) / 2}]
if {$side_strip < $edge_x + 20} {
  error "partitions do not fit across the die: side strip $side_strip um"
}

puts "Die derivation (um)"
puts [format "  %-40s %9.2f x %.2f" "partition npd_corr" $corr_width $corr_height]
puts [format "  %-40s %9.2f" "edge margin, die to core, east and west" $edge_x]
puts [format "  %-40s %9.2f" "edge margin, die to core, south and north" $edge_y]
puts [format "  %-40s %9.2f" "south band" $south_band]
puts [format "  %-40s %9.2f" "two partitions" [expr {2 * $corr_height}]]
puts [format "  %-40s %9.2f" "horizontal channel" $cross_channel]
puts [format "  %-40s %9.2f" "north band" $north_band]
puts [format "  %-40s %9.2f" "die height, with both margins" $die_height]
puts [format "  %-40s %9.2f" "die width, $aspect_ratio x height" $die_width]
puts [format "  %-40s %9.2f" "two partitions across" [expr {2 * $corr_width}]]
puts [format "  %-40s %9.2f" "central channel" $centre_channel]
puts [format "  %-40s %9.2f" "side strip, each, with margin" $side_strip]
puts [format "  %-40s %9.3f" "aspect ratio" [expr {$die_width / $die_height}]]

# Die and core
set core_right [expr {$die_width - $edge_x}]
set core_top   [expr {$edge_y + 3.78 * floor(($die_height - 2 * $edge_y) / 3.78)}]
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $edge_x $edge_y $core_right $core_top]
