# ============================================================================
# flat_timing_load.tcl : both levels linked flat with parasitics
# ============================================================================

# Mode and corner of this session, one of each
set mode   [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts "FLAT cannot run: $message"
  exit 1
}

array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
if {![info exists cell_corner($corner)]} {
  cannot_run "unknown corner $corner"
}
if {$mode ni {func shift}} {
  cannot_run "unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Sign-off writes each level's netlist and extraction under build/signoff/NAME.
set signoff_dir [setting FLAT_SIGNOFF_DIR build/signoff]

proc level_spef {level variable} {
  global signoff_dir cell_corner corner
  set given [setting $variable ""]
  if {$given ne ""} {
    return $given
  }
  foreach name [list $cell_corner($corner) $corner] {
    set path $signoff_dir/$level/parasitics/$name.spef
    if {[file exists $path]} {
      return $path
    }
  }
  return $signoff_dir/$level/parasitics/$cell_corner($corner).spef
}

# The top's run is named by FLAT_TOP_LEVEL, such as npd_top-eco1 for the ECO.
set top_level    [setting FLAT_TOP_LEVEL npd_top]
set corr_netlist [setting FLAT_CORR_NETLIST $signoff_dir/npd_corr/layout/final.v]
set top_netlist  [setting FLAT_TOP_NETLIST $signoff_dir/$top_level/layout/final.v]
set corr_spef    [level_spef npd_corr FLAT_CORR_SPEF]
set top_spef     [level_spef $top_level FLAT_TOP_SPEF]
set sdc          [setting FLAT_SDC constraints/npd_top.$mode.sdc]
set extra_sdc    [setting FLAT_EXTRA_SDC ""]

# Cell timing from the flow platform's Liberty, the revision that sign-off
# reads. The kit's newer revision read a partition's hold 16 ps worse.
set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set platform_lib [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set libraries [list \
  $platform_lib/sg13g2_stdcell_$cell_corner($corner).lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner($corner).lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner($corner).lib \
  views/pll_122m88_$corner.lib]

foreach path [concat $libraries [list $corr_netlist $top_netlist $corr_spef $top_spef $sdc] $extra_sdc] {
  if {![file readable $path]} {
    cannot_run "missing $path"
  }
}
puts "FLAT inputs $mode $corner: $corr_netlist $top_netlist $corr_spef $top_spef $sdc $extra_sdc"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach library $libraries {
  read_liberty $library
}
read_verilog $corr_netlist
read_verilog $top_netlist
if {![link_design npd_top]} {
  cannot_run "npd_top does not link"
}
set partitions [get_cells {u_corr0 u_corr1 u_corr2 u_corr3}]
if {[llength $partitions] != 4 || [get_property [lindex $partitions 0] is_hierarchical] != 1} {
  cannot_run "the four partitions are not linked from $corr_netlist"
}

# Constraints, with propagated clocks, then parasitics
# The SPEF is read after the SDC, because a load set later would be timed
# without the extracted network.
set ::clock_tree_built 1
read_sdc $sdc
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}

read_spef $top_spef
foreach partition {u_corr0 u_corr1 u_corr2 u_corr3} {
  read_spef -path $partition $corr_spef
}

# Drivers left without a parasitic network would be timed as ideal wires.
# An output pin with no load, such as the grid SRAMs' unused port A data
# outputs, drives nothing and is not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  cannot_run "report_parasitic_annotation gave no count of unannotated drivers"
}
set unconnected 0
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $name -> partially]} {
    set section [expr {$partially eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {$name eq "" || $section ne "unannotated"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    cannot_run "unannotated driver $name is not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr unconnected
  } else {
    incr unannotated
  }
}
if {$unannotated + $unconnected != $listed} {
  cannot_run "read $unannotated + $unconnected unannotated drivers of the $listed listed"
}
puts "FLAT unconnected outputs without parasitics: $unconnected"
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts "FLAT annotation $mode $corner: $unannotated unannotated, $partial partially annotated drivers"
