# ============================================================================
# clock_insertion_stopped_sram.sdc : one tone-buffer SRAM without a clock
# ============================================================================
# expect: CLOCK INSERTION FAIL:.*1 SRAM clock pins not reached
# The main clock stops at one single-port SRAM's clock pin, as it would in a
# netlist that tied the pin off, so clk_main reaches 17 of the 18 SRAMs.
set stopped [lindex [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"] 0]
set_sense -type clock -stop_propagation -clocks [get_clocks clk_main] [get_pins [get_full_name $stopped]/A_CLK]
