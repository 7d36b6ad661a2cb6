# ============================================================================
# pins.tcl : npd_corr pins on the east edge of the logic band
# ============================================================================

# Every pin faces the top's central channel, on Metal3 every sixth track.
set pin_layer Metal3
set track     0.42
set pin_pitch [expr {6 * $track}]

set band_middle  [expr {($band_bottom + $band_top) / 2}]
set band_quarter [expr {($band_top - $band_bottom) / 4}]

# Port names with the highest bit first
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary -decreasing $names]
}

# A group of pins centred on a height, its first name at the top
proc place_pin_group {names center} {
  global pin_layer track pin_pitch die_width
  set y [expr {$center + ([llength $names] - 1) * $pin_pitch / 2}]
  foreach name $names {
    set y_track [expr {round($y / $track) * $track}]
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {$die_width - 0.5}] $y_track] \
      -pin_size {1.0 0.2} -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
  }
  puts [format "  %-12s %3d pins centred at y = %.2f um" [lindex $names 0] [llength $names] $center]
}

puts "Pins"

# Broadcast in the north half, beside the accumulation under the coherent grids
place_pin_group [concat [port_names bc_valid] [port_names bc_data*]] [expr {$band_middle + $band_quarter}]

# Clock in the middle of the band, with reset and scan around it
place_pin_group [concat [port_names scan_in*] scan_en clk rst_n [port_names scan_out*]] $band_middle

# Results in the south half, beside the peak pickers over the non-coherent grids
place_pin_group [concat [port_names res_valid] [port_names res_data*]] [expr {$band_middle - $band_quarter}]

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    flow_fault "port [$bterm getName] has no place on the east edge"
  }
}
