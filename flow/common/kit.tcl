# ============================================================================
# kit.tcl : kit paths, corners and cell restrictions
# ============================================================================

# Kit views
set kit_root  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef  $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef  $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_dir      $kit_root/sg13g2_sram

# Cell timing from the flow platform's Liberty (revision 0.1.3), which
# sign-off reads, in place of the kit's 0.1.4. The two differ by 16 to 50 ps
# on the partition's hold endpoints at the fast corner.
set cell_lib_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# Corner names as the Liberty files end
set cell_corner(slow)  slow_1p08V_125C
set cell_corner(typ)   typ_1p20V_25C
set cell_corner(fast)  fast_1p32V_m40C
set sram_corner(slow)  slow_1p08V_125C
set sram_corner(typ)   typ_1p20V_25C
set sram_corner(fast)  fast_1p32V_m55C

# Wire capacitance of each corner against the nominal extraction. Sign-off
# extracts once and reads the capacitance 12% higher at the slow corner and
# 12% lower at the fast one.
set capacitance_scale(slow) 1.12
set capacitance_scale(typ)  1.00
set capacitance_scale(fast) 0.88

# Settings from the make environment, with their defaults
proc flow_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set kit_macros [flow_setting MACROS]

proc corner_libs {corner} {
  global cell_lib_dir sram_dir cell_corner sram_corner kit_macros
  set libs [list $cell_lib_dir/sg13g2_stdcell_$cell_corner($corner).lib]
  foreach macro $kit_macros {
    lappend libs $sram_dir/lib/${macro}_$sram_corner($corner).lib
  }
  set extra EXTRA_LIBS_[string toupper $corner]
  return [concat $libs [flow_setting $extra]]
}

proc kit_lefs {} {
  global tech_lef cell_lef sram_dir kit_macros
  set lefs [list $tech_lef $cell_lef]
  foreach macro $kit_macros {
    lappend lefs $sram_dir/lef/$macro.lef
  }
  return [concat $lefs [flow_setting EXTRA_LEFS]]
}

# Cells kept out of mapping and repair (the platform's list)
# The clock gates stay usable in the RTL, where they are instantiated by hand.
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_slgcp_1
  sg13g2_dfrbp_2
}
set dont_use_cells [concat $dont_use_cells [flow_setting DONT_USE_EXTRA]]

# Tie cells and their pins
set tie_high {sg13g2_tiehi L_HI}
set tie_low  {sg13g2_tielo L_LO}
