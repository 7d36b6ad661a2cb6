# ============================================================================
# eco_wires.tcl : cell census and wire copies for the metal ECO
# ============================================================================

proc cell_census {} {
  set census {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend census [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $census]
}

# Every shape of a wire, as layer and box or via and origin
proc wire_shapes {wire} {
  set path  [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  set walk  [odb::new_dbWirePathItr]
  set shapes {}
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        lappend shapes [list via $via {*}[$box getViaXY]]
      } else {
        lappend shapes [list wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc wire_print {shapes} {
  set print {}
  foreach shape $shapes {
    lassign $shape kind object
    lappend print [list $kind [$object getName] {*}[lrange $shape 2 end]]
  }
  return $print
}

# Wire as a list of encoder steps, by layer and via name
# The decoder gives a patch only as a shape, so its offsets are taken from
# the shape and the last point.
proc wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set point {0 0}
  while 1 {
    set opcode [$decoder next]
    switch $opcode {
      0 {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      }
      4 {
        set point [$decoder getPoint]
        lappend steps [list point {*}$point]
      }
      5 {
        set values [$decoder getPoint_ext]
        set point [lrange $values 0 1]
        lappend steps [list point {*}$values]
      }
      6 {
        lappend steps [list via [[$decoder getVia] getName]]
      }
      7 {
        lappend steps [list tech_via [[$decoder getTechVia] getName]]
      }
      8 {
        set shape [$wire getShape [$decoder getJunctionId]]
        lassign $point x y
        lappend steps [list rect [expr {[$shape xMin] - $x}] [expr {[$shape yMin] - $y}] \
          [expr {[$shape xMax] - $x}] [expr {[$shape yMax] - $y}]]
      }
      12 {
        break
      }
      default {
        error "wire of [[$wire getNet] getName] holds decoder step $opcode"
      }
    }
  }
  return $steps
}

proc wire_build {net steps} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    set values [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        set layer [$tech findLayer [lindex $values 0]]
        if {$layer eq "NULL"} {
          error "no layer [lindex $values 0]"
        }
        $encoder newPath $layer [lindex $values 1]
      }
      junction {
        $encoder newPath {*}$values
      }
      point {
        $encoder addPoint {*}$values
      }
      via {
        set via [$block findVia [lindex $values 0]]
        if {$via eq "NULL"} {
          error "no via [lindex $values 0] for [$net getName]"
        }
        $encoder addVia $via
      }
      tech_via {
        set via [$tech findVia [lindex $values 0]]
        if {$via eq "NULL"} {
          error "no via [lindex $values 0] for [$net getName]"
        }
        $encoder addTechVia $via
      }
      rect {
        $encoder addRect {*}$values
      }
    }
  }
  $encoder end
  return $wire
}
