# ============================================================================
# npd_corr.shift.sdc : correlator partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 40.0

create_clock -name clk_test -period $period [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 1.200 [get_clocks clk_test]
set_clock_uncertainty -hold  0.050 [get_clocks clk_test]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every scan flop shifts and the lane clock gates are held open by their
# test enable.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set test [at_mean_arrival clk_test]

# ----------------------------------------------------------------------------
# Broadcast, results and scan, 60% of the period to the top
# ----------------------------------------------------------------------------
set top_share [expr {0.6 * $period}]
set inputs  [get_ports {bc_valid bc_data[*] scan_in[*]}]
set outputs [get_ports {res_valid res_data[*] scan_out[*]}]

set_input_delay  {*}$test -max $top_share $inputs
set_input_delay  {*}$test -min 0.0        $inputs
set_output_delay {*}$test -max $top_share $outputs
set_output_delay {*}$test -min 0.0        $outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# In shift the top passes its own rst_n pin straight to this port, so it is
# asynchronous here. It must stay high while the chains shift, and its delay
# is bounded to the partition's 40% share of the period instead.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
