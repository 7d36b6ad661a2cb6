# ============================================================================
# partition_clock.tcl : mean clock latency inside the routed partition
# ============================================================================

set corner $::env(CORNER)
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set netlist $::env(CORR_NETLIST)
set spef $::env(CORR_SPEF)

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner($corner).lib
read_verilog $netlist
link_design npd_corr
create_clock -name clk -period 8.138 [get_ports clk]
set_propagated_clock [all_clocks]
if {[info exists ::env(CORR_CLOCK_SLEW)]} {
  set_input_transition $::env(CORR_CLOCK_SLEW) [get_ports clk]
}
read_spef $spef

# Rising clock arrival at a pin, latest or earliest
proc rise_arrival {pin side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk ([v^]) \(clock} [$path tag] -> edge] || $edge ne "^"} {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Flop and SRAM clock pins, each at the mean of its early and late arrival
set pins [all_registers -edge_triggered -clock_pins]
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend pins {*}[get_pins -of_objects $cell -filter "name == A_CLK || name == B_CLK"]
}
sta::worst_slack_cmd max
set sum 0.0
set count 0
foreach pin $pins {
  set late  [rise_arrival $pin max]
  set early [rise_arrival $pin min]
  if {$late eq "" || $early eq ""} {
    puts "PARTITION CLOCK FAIL: clk does not reach [get_full_name $pin]"
    exit 1
  }
  set sum [expr {$sum + ($late + $early) / 2}]
  incr count
}
if {$count == 0} {
  puts "PARTITION CLOCK FAIL: no clock pins"
  exit 1
}
puts [format "PARTITION CLOCK %s %.4f ns over %d clock pins" $corner [expr {$sum / $count}] $count]
