# ============================================================================
# wire_rc.tcl : npd_top wire estimates raised to extraction
# ============================================================================

# Extraction gave 15 to 35% more capacitance than the kit's estimates on the
# top's long nets between the cross and the north band, and sign-off's slow
# corner adds 12% to that. Every estimate of wire capacitance is therefore
# raised by a third, so that placement, the tree and repair see those wires
# as sign-off will.
set capacitance_scale 1.33

set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $capacitance_scale}]
  } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
    set_wire_rc $kind -resistance $r -capacitance [expr {$c * $capacitance_scale}]
  }
}
close $handle
