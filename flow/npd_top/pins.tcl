# ============================================================================
# pins.tcl : npd_top signal pins by edge
# ============================================================================

# Port groups, each kept in order along its edge
proc bus_pins {name width} {
  set pins {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend pins $name\[$bit\]
  }
  return $pins
}

set tone_pins     [concat tone_valid tone_first tone_window [bus_pins tone_data 32] fe_clk]
set report_pins   [concat ctl_clk rpt_valid rpt_ready [bus_pins rpt_data 48]]
set register_pins [concat reg_req reg_we [bus_pins reg_addr 8] [bus_pins reg_wdata 16] \
  reg_ack [bus_pins reg_rdata 16]]
set clock_pins    {ref_clk test_clk rst_n}
set test_pins     [concat test_mode scan_en [bus_pins scan_in 9] [bus_pins scan_out 9]]

# West edge: tones at the south end, level with the input registers in the
# south band
set tone_y0 [expr {$core_floor + 20}]
set tone_y1 [expr {$core_floor + $south_band - 20}]
set_io_pin_constraint -group -order -pin_names $tone_pins -region left:$tone_y0-$tone_y1

# North edge: reports west of the centre line and the register port east of
# it, both over the north band
set report_x0   [expr {$centre_x - 700}]
set report_x1   [expr {$centre_x - 20}]
set register_x0 [expr {$centre_x + 20}]
set register_x1 [expr {$centre_x + 700}]
set_io_pin_constraint -group -order -pin_names $report_pins -region top:$report_x0-$report_x1
set_io_pin_constraint -group -order -pin_names $register_pins -region top:$register_x0-$register_x1

# South edge: clocks and reset at the channel mouth, next to the PLL
set clock_x0 [expr {$centre_x - $centre_channel / 2}]
set clock_x1 [expr {$centre_x + $centre_channel / 2}]
set_io_pin_constraint -group -order -pin_names $clock_pins -region bottom:$clock_x0-$clock_x1

# East edge: test pins at the south end, beside the PLL bypass
set test_y0 [expr {$core_floor + 20}]
set test_y1 [expr {$core_floor + $south_band - 20}]
set_io_pin_constraint -group -order -pin_names $test_pins -region right:$test_y0-$test_y1

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 4

puts "Pins (um)"
foreach group {tone_pins report_pins register_pins clock_pins test_pins} {
  set xs {}
  set ys {}
  foreach name [set $group] {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    lappend xs [microns [$box xMin]]
    lappend ys [microns [$box yMin]]
  }
  puts [format "  %-14s %3d pins  x %8.2f to %8.2f  y %8.2f to %8.2f" $group [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
