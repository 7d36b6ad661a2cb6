# ============================================================================
# macros.tcl : npd_corr grid SRAMs and their halos
# ============================================================================

# Coherent and non-coherent grids, by instance path
set coherent {}
set noncoherent {}
foreach inst $srams {
  if {[string match *.u_noncoherent.* [$inst getName]]} {
    lappend noncoherent $inst
  } elseif {[string match *.u_coherent.* [$inst getName]]} {
    lappend coherent $inst
  }
}
if {[llength $coherent] != 2 || [llength $noncoherent] != 2} {
  error "expected two coherent and two non-coherent grid SRAMs"
}

# Lane 0 (or bank 0 of a single lane) sorts first and takes the west column.
proc sorted_by_name {insts} {
  set pairs {}
  foreach inst $insts {
    lappend pairs [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $pairs] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

set coherent    [sorted_by_name $coherent]
set noncoherent [sorted_by_name $noncoherent]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Coherent grids along the north edge in R0, pins facing down into the band.
# The SRAM's pin edge lies on a row boundary, and the part row above it stays
# empty.
set core_x [expr {$margin_x}]
set core_y [expr {$margin_y}]
set north_y [expr {$core_y + ($core_rows - $sram_rows) * $row_height}]
set column_x [list $core_x [expr {$core_x + $east_sram_x}]]

proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "  %-52s %-3s at (%8.2f, %8.2f)" [$inst getName] $orient $x $y]
}

puts "Grid SRAMs"
foreach inst $coherent x $column_x {
  place_sram $inst $x $north_y R0
}

# Non-coherent grids along the south edge in MX, pins facing up, so the fold
# and peak logic between the two grids of a lane stays short.
foreach inst $noncoherent x $column_x {
  place_sram $inst $x $core_y MX
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Rows are cut under each SRAM and its halo, so that the core left in rows is
# the plan's area for utilization.
cut_rows -halo_width_x $halo_sides -halo_width_y $halo_pins

set band_bottom [expr {$core_y + $south_rows * $row_height}]
set band_top    [expr {$north_y - $halo_rows * $row_height}]
puts [format "Logic band from y = %.2f to %.2f um (%.2f um)" $band_bottom $band_top \
  [expr {$band_top - $band_bottom}]]
puts [format "Rows left: %.0f um2, planned %.0f um2" [row_area] [expr {$band_rows * $row_height * $core_width}]]

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------

# The SRAM read path binds the clock: clock to output leaves about 0.6 ns for
# the wire into the read register. Each read register is therefore fixed just
# outside the pin-side halo, with its D pin under its B_DOUT pin. The pins are
# 17.68 um apart and a scan flop is up to 17.28 um wide, so alternate bits
# take the first and the second row. The positions hold for the scan flop
# that replaces each register.
set scan_flop  [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_width [microns [$scan_flop getWidth]]
set flop_width [microns [[[ord::get_db] findMaster sg13g2_sdfrbpq_2] getWidth]]
set d_offset   [microns [[[$scan_flop findMTerm D] getBBox] xCenter]]
set core_right [expr {$core_x + $core_width}]

proc row_at {y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach row [[ord::get_db_block] getRows] {
    if {abs([[$row getBBox] yMin] - round($y * $dbu)) < 2} {
      return $row
    }
  }
  error "no row at y = $y um"
}

proc place_read_registers {sram rows} {
  global site_width core_x core_right flop_width scan_width d_offset
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set placed 0
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^B_DOUT\[(\d+)\]$} $pin -> bit] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [expr {double($pin_x) / $dbu}]
    set row [lindex $rows [expr {$bit % 2}]]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[$load isOutputSignal] || ![string match sg13g2_*df* [[$flop getMaster] getName]]} {
        continue
      }
      # Mirrored in x at the east end of the core, where the D pin must lie
      # at the flop's right end to stay under its pin
      set orient [$row getOrient]
      set x [expr {$pin_x - $d_offset}]
      if {$x + $flop_width > $core_right} {
        set orient [dict get {R0 MY MX R180} $orient]
        set x [expr {$pin_x - ($scan_width - $d_offset)}]
      }
      set x [expr {min(max($x, $core_x), $core_right - $flop_width)}]
      set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]

      # A mirrored cell keeps its right edge when scan_replace widens it, so
      # it starts that much further right until then.
      if {$orient ne [$row getOrient]} {
        set x [expr {$x + $scan_width - [microns [[$flop getMaster] getWidth]]}]
      }
      $flop setOrient $orient
      $flop setLocation [expr {round($x * $dbu)}] [[$row getBBox] yMin]
      $flop setPlacementStatus FIRM
      incr placed
    }
  }
  puts [format "  %-52s %3d read registers fixed" [$sram getName] $placed]
}

puts "Read registers"
set rows_under_north [list [row_at [expr {$band_top - $row_height}]] [row_at [expr {$band_top - 2 * $row_height}]]]
set rows_over_south  [list [row_at $band_bottom] [row_at [expr {$band_bottom + $row_height}]]]
foreach inst $coherent {
  place_read_registers $inst $rows_under_north
}
foreach inst $noncoherent {
  place_read_registers $inst $rows_over_south
}
