# ============================================================================
# clock_insertion_stopped_flop.sdc : one main-domain flop without a clock
# ============================================================================
# expect: CLOCK INSERTION FAIL:.*1 main-domain flops not reached by clk_main
# The main clock stops at the clock pin of one of its flops, as it would at a
# flop clocked from a net that the tree missed. The flop is reached by
# neither clock and is not a spare cell, so the check must fail.
set stopped [lindex [all_registers -clock clk_main -edge_triggered -cells] 0]
set_sense -type clock -stop_propagation -clocks [get_clocks clk_main] [get_pins [get_full_name $stopped]/CLK]
