# ============================================================================
# pdn.tcl : npd_corr power grid with TopMetal1 supply pins
# ============================================================================

# Supply nets
# The SRAM's periphery (VDD!) and array (VDDARRAY!) supplies both take VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# Metal1 rails join the TopMetal1 straps by via stacks. The straps run the
# full height and are the partition's supply pins, which the top reaches
# from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM's supplies are upright Metal4 pins, VDD! only in the 47 um of
# periphery along the pin edge. Metal5 straps every 20 um cross them all, with
# two or more VDD straps over the periphery in either orientation.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
