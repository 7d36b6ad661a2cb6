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
# The path walk leaves out patches, which are added from the decoder.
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
  set tech [[[$wire getBlock] getDataBase] getTech]
  set x 0
  set y 0
  foreach step [wire_steps $wire layer] {
    switch [lindex $step 0] {
      point {
        lassign [lrange $step 1 2] x y
      }
      rect {
        lassign [lrange $step 1 end] x1 y1 x2 y2 layer
        lappend shapes [list wire [$tech findLayer $layer] \
          [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return $shapes
}

# Encoded wire as it is stored, which compares patches too
proc wire_print {wire} {
  set print {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend print [$wire getOpcode $index] [$wire getData $index]
  }
  return $print
}

# Wire as a list of encoder steps, by layer and via name
# The decoder gives a patch's offsets only by reference, so they are read
# from the four words stored at its index. With "layer", each patch also
# names the layer of its path.
proc wire_steps {wire {with ""}} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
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
        lappend steps [list point {*}[$decoder getPoint]]
      }
      5 {
        lappend steps [list point {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend steps [list via [[$decoder getVia] getName]]
      }
      7 {
        lappend steps [list tech_via [[$decoder getTechVia] getName]]
      }
      8 {
        set index [$decoder getJunctionId]
        set step [list rect]
        for {set word 0} {$word < 4} {incr word} {
          lappend step [$wire getData [expr {$index + $word}]]
        }
        if {$with eq "layer"} {
          lappend step [[$decoder getLayer] getName]
        }
        lappend steps $step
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
