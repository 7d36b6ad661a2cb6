# ============================================================================
# npd_top.shift.sdc : detector top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set period 40.0

create_clock -name clk_ref  -period $period [get_ports ref_clk]
create_clock -name clk_test -period $period [get_ports test_clk]

# fe_clk and ctl_clk carry the main clock, here clk_test through the PLL
# bypass, as generated clocks on their ports.
create_generated_clock -name fe_clk  -source [get_pins u_pll/CLK_OUT] -divide_by 1 [get_ports fe_clk]
create_generated_clock -name ctl_clk -source [get_pins u_pll/CLK_OUT] -divide_by 1 [get_ports ctl_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 1.200 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift: test_mode puts the PLL in bypass, so test_clk drives the main tree,
# and passes rst_n straight to the main-domain and partition reset pins.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set test [at_mean_arrival clk_test]
set ref  [at_mean_arrival clk_ref]

# ----------------------------------------------------------------------------
# Scan ports, a quarter of the period
# ----------------------------------------------------------------------------
set main_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_share [expr {0.25 * $period}]

set_input_delay  {*}$test -max $scan_share $main_chains
set_input_delay  {*}$test -min 0.0         $main_chains
set_output_delay {*}$test -max $scan_share $main_chain_outputs
set_output_delay {*}$test -min 0.0         $main_chain_outputs
set_input_delay  {*}$ref  -max $scan_share [get_ports {scan_in[8]}]
set_input_delay  {*}$ref  -min 0.0         [get_ports {scan_in[8]}]
set_output_delay {*}$ref  -max $scan_share [get_ports {scan_out[8]}]
set_output_delay {*}$ref  -min 0.0         [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Tone input and reports, as in functional mode
# ----------------------------------------------------------------------------
set tone_inputs    [get_ports {tone_valid tone_first tone_window tone_data[*]}]
set report_outputs [get_ports {rpt_valid rpt_data[*]}]

set_input_delay  {*}$test -max 3.3 $tone_inputs
set_input_delay  {*}$test -min 0.0 $tone_inputs
set_output_delay {*}$test -max 4.4 $report_outputs
set_output_delay {*}$test -min 0.0 $report_outputs
set_input_delay  {*}$test -max 4.4 [get_ports rpt_ready]
set_input_delay  {*}$test -min 0.0 [get_ports rpt_ready]

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$ref -max 16.0 $register_inputs
set_input_delay  {*}$ref -min 0.0  $register_inputs
set_output_delay {*}$ref -max 16.0 $register_outputs
set_output_delay {*}$ref -min 0.0  $register_outputs

# ----------------------------------------------------------------------------
# Crossings between clk_test and clk_ref
# ----------------------------------------------------------------------------
# No chain crosses a domain, but the synchronizers kept out of the chains
# still capture across. The clocks are asynchronous, so the wire delay is
# bounded to one period.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_test] -to [get_clocks clk_ref]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_test]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_test] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_test]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# PLL LOCK has no arc and is synchronized in both domains. The timer warns
# that a pin without an arc is no start point (STA-1554), yet takes the -from
# pin of a path delay as an internal start point and applies the bound, so
# the warning is held off for these two lines only.
suppress_msg 1554
set_max_delay $period -ignore_clock_latency -from [get_pins u_pll/LOCK]
set_false_path -hold -from [get_pins u_pll/LOCK]
unsuppress_msg 1554

# rst_n reaches every main-domain and partition reset pin through the test
# multiplexer. It must stay high while the chains shift, so its delay is only
# bounded, to one period.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
