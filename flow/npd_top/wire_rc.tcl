# ============================================================================
# wire_rc.tcl : npd_top wire estimates raised to extraction
# ============================================================================

# Extraction gave 15 to 35% more capacitance than the kit's estimates on the
# top's long nets between the cross and the north band. The estimates are
# raised by 19% at every corner, on top of each corner's own scale, so that
# placement, the tree and repair see those wires as sign-off will (a third
# more at the slow corner).
set ::wire_capacitance_scale 1.19
