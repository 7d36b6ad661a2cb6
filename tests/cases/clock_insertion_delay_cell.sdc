# ============================================================================
# clock_insertion_delay_cell.sdc : one delay cell in a main-clock net
# ============================================================================
# expect: INSERTION delay cell clock_case_delay \(sg13g2_dlygate4sd3_1\) on clk_main
# The session's copy of the netlist gets a delay cell between the tree and
# the clock pin of one top flop, so the check must name it and fail whether
# or not the tree holds other delay cells.
foreach register [all_registers -clock clk_main -edge_triggered -cells] {
  if {![regexp {[][/]} [get_full_name $register]]} {
    break
  }
}
set clock_pin  [get_full_name $register]/CLK
set tree_net   [get_full_name [get_nets -of_objects [get_pins $clock_pin]]]
make_instance clock_case_delay [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
make_net clock_case_net
disconnect_pin $tree_net $clock_pin
connect_pin $tree_net clock_case_delay/A
connect_pin clock_case_net clock_case_delay/X
connect_pin clock_case_net $clock_pin
