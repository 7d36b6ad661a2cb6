# ============================================================================
# npd_top.func.sdc : detector top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set main_period 8.138
set ref_period  32.552

create_clock -name clk_ref -period $ref_period [get_ports ref_clk]

# The main clock starts at the PLL output pin, because the PLL's timing view
# has no arc from REF_CLK to CLK_OUT.
create_clock -name clk_main -period $main_period [get_pins u_pll/CLK_OUT]

# fe_clk and ctl_clk carry clk_main to the front end and the controller. They
# are generated clocks on their ports, so that the tree, slew and pulse width
# checks see them as clocks. The tone and report budgets count from the mean
# arrival at the registers, to which the flow balances both ports within the
# tolerance below. An output delay against that mean is not used: a clock
# timed as data gets no credit for the shared trunk, so over about 4 ns of
# insertion the 5% derate alone takes 0.4 ns, more than the 0.3 ns that port
# registers may lie from the mean.
set forwarded_clock_tolerance 0.20
create_generated_clock -name fe_clk  -source [get_pins u_pll/CLK_OUT] -divide_by 1 [get_ports fe_clk]
create_generated_clock -name ctl_clk -source [get_pins u_pll/CLK_OUT] -divide_by 1 [get_ports ctl_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.245 [get_clocks {clk_main fe_clk ctl_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_main fe_clk ctl_clk}]
set_clock_uncertainty -setup 0.977 [get_clocks clk_ref]
set_clock_uncertainty -hold  0.050 [get_clocks clk_ref]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the PLL runs locked, the main domain resets through its
# synchronizer and every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# test_clk reaches only the PLL's bypass input, which BYPASS deselects in
# this mode, so it is held constant here.
set_case_analysis 0 [get_ports test_clk]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk_main]
set ref  [at_mean_arrival clk_ref]

# ----------------------------------------------------------------------------
# Tone input, adjacent front end
# ----------------------------------------------------------------------------
set tone_inputs [get_ports {tone_valid tone_first tone_window tone_data[*]}]

# The front end times the tones from fe_clk, which may lead or trail the
# registers' mean arrival by the tolerance, so the window widens by it.
set_input_delay {*}$main -max [expr {3.3 + $forwarded_clock_tolerance}] $tone_inputs
set_input_delay {*}$main -min [expr {0.0 - $forwarded_clock_tolerance}] $tone_inputs

# ----------------------------------------------------------------------------
# Reports, distant controller
# ----------------------------------------------------------------------------
set report_outputs [get_ports {rpt_valid rpt_data[*]}]

# The controller samples the reports on ctl_clk, which may lead or trail the
# registers' mean arrival by the tolerance, so the window widens by it.
set_output_delay {*}$main -max [expr {4.4 + $forwarded_clock_tolerance}] $report_outputs
set_output_delay {*}$main -min [expr {0.0 - $forwarded_clock_tolerance}] $report_outputs
set_input_delay  {*}$main -max [expr {4.4 + $forwarded_clock_tolerance}] [get_ports rpt_ready]
set_input_delay  {*}$main -min [expr {0.0 - $forwarded_clock_tolerance}] [get_ports rpt_ready]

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
# Scan ports, a quarter of their chain's period
# ----------------------------------------------------------------------------
set main_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set main_scan_share [expr {0.25 * $main_period}]
set ref_scan_share  [expr {0.25 * $ref_period}]

set_input_delay  {*}$main -max $main_scan_share $main_chains
set_input_delay  {*}$main -min 0.0              $main_chains
set_output_delay {*}$main -max $main_scan_share $main_chain_outputs
set_output_delay {*}$main -min 0.0              $main_chain_outputs
set_input_delay  {*}$ref  -max $ref_scan_share  [get_ports {scan_in[8]}]
set_input_delay  {*}$ref  -min 0.0              [get_ports {scan_in[8]}]
set_output_delay {*}$ref  -max $ref_scan_share  [get_ports {scan_out[8]}]
set_output_delay {*}$ref  -min 0.0              [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# PLL controls
# ----------------------------------------------------------------------------
# EN and TRIM are checked against REF_CLK by the PLL's own timing view
# (1.5 ns setup, 0.8 ns hold), so they need no constraint here.

# ----------------------------------------------------------------------------
# Crossings between clk_main and clk_ref
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or is held data taken under a synchronized handshake, so only
# the wire delay matters. It is bounded to one main-clock period, which is
# less than the two synchronizer stages that the held data waits for.
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk_main] -to [get_clocks clk_ref]
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_main]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_main] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_main]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# PLL LOCK has no arc and is synchronized in both domains, so its delay to
# the first stages is bounded to one main-clock period. The timer warns that
# a pin without an arc is no start point (STA-1554), yet takes the -from pin
# of a path delay as an internal start point and applies the bound to both
# synchronizers, so the warning is held off for these two lines only.
suppress_msg 1554
set_max_delay $main_period -ignore_clock_latency -from [get_pins u_pll/LOCK]
set_false_path -hold -from [get_pins u_pll/LOCK]
unsuppress_msg 1554

# The chip reset asserts asynchronously and is released through a
# synchronizer in each domain. Its delay to them is bounded to one
# main-clock period.
set_max_delay $main_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
