# ============================================================================
# clock_insertion_late_branch.sdc : one sink behind six extra clock buffers
# ============================================================================
# expect: CLOCK INSERTION FAIL:.*clk_main skew [0-9.]+ ns over 0\.6, derated early 0\.95 late 1\.05 with the common path pessimism removed \(latest clock_case_flop/CLK,
# The session's copy of the netlist gets a flop that hangs from the net of one
# top flop's clock through six buffers, so that it is the latest sink by far.
# The check must name that flop as the latest sink of the derated skew and
# fail on it, however well the rest of the tree is balanced.
foreach register [all_registers -clock clk_main -edge_triggered -cells] {
  if {![regexp {[][/]} [get_full_name $register]]} {
    break
  }
}
set tree_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $register]/CLK]]]
set buffer   [lindex [get_lib_cells */sg13g2_buf_1] 0]
set driver   $tree_net
foreach stage {1 2 3 4 5 6} {
  make_instance clock_case_stage_$stage $buffer
  make_net clock_case_net_$stage
  connect_pin $driver clock_case_stage_$stage/A
  connect_pin clock_case_net_$stage clock_case_stage_$stage/X
  set driver clock_case_net_$stage
}
make_instance clock_case_flop [lindex [get_lib_cells */sg13g2_dfrbpq_1] 0]
connect_pin $driver clock_case_flop/CLK
