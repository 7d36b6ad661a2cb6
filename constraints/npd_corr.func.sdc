# ============================================================================
# npd_corr.func.sdc : correlator partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 8.138

create_clock -name clk_main -period $period [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.245 [get_clocks clk_main]
set_clock_uncertainty -hold  0.050 [get_clocks clk_main]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan is off in functional mode: every scan flop and the lane clock gates
# take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk_main]

# ----------------------------------------------------------------------------
# Broadcast, results and scan, 60% of the period to the top
# ----------------------------------------------------------------------------
set top_share [expr {0.6 * $period}]
set inputs  [get_ports {bc_valid bc_data[*] scan_in[*]}]
set outputs [get_ports {res_valid res_data[*] scan_out[*]}]

set_input_delay  {*}$main -max $top_share $inputs
set_input_delay  {*}$main -min 0.0        $inputs
set_output_delay {*}$main -max $top_share $outputs
set_output_delay {*}$main -min 0.0        $outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# The top drives rst_n from its partition reset register on clk_main, so the
# release is timed as a synchronous input with the broadcast's budget.
set_input_delay {*}$main -max $top_share [get_ports rst_n]
set_input_delay {*}$main -min 0.0        [get_ports rst_n]
