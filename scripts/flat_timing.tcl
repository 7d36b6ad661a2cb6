# ============================================================================
# flat_timing.tcl : setup and hold of the flat design, one corner
# ============================================================================

source [file join [file dirname [info script]] flat_timing_load.tcl]

set report_dir [setting FLAT_REPORT_DIR build/checks/flat]
file mkdir $report_dir

# Worst path of a side, as slack in ns and its endpoint
proc worst_end {side} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return [list "" "" ""]
  }
  set pin [[$worst vertex] pin]
  set clock [$worst target_clk]
  return [list [format %.3f [expr {[$worst slack] * 1e9}]] [get_full_name $pin] \
            [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]]
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
lassign [worst_end max] setup_wns setup_pin setup_clock
lassign [worst_end min] hold_wns hold_pin hold_clock
if {$setup_wns eq "" || $hold_wns eq ""} {
  cannot_run "no constrained path in $mode at $corner"
}
set setup_tns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
set hold_tns  [format %.3f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]

puts [format "FLAT result %s %s setup_wns %s setup_tns %s hold_wns %s hold_tns %s unannotated %d partial %d" \
        $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $partial]
puts "FLAT worst $mode $corner setup $setup_pin ($setup_clock) hold $hold_pin ($hold_clock)"

# Paths for the record
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap fanout} \
  > $report_dir/${mode}_$corner.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -fields {slew cap fanout} \
  > $report_dir/${mode}_$corner.hold.rpt

# ----------------------------------------------------------------------------
# PLL control pins against REF_CLK
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pll_pins.tcl]

# ----------------------------------------------------------------------------
# Tone and report ports against the forwarded clocks
# ----------------------------------------------------------------------------
# The front end launches the tones on fe_clk and the controller samples the
# reports on ctl_clk, so both budgets are timed again from those port clocks.
# A port delay with a reference pin cannot be replaced in OpenSTA, so these
# are added beside the SDC's, and only paths of the port clocks are read.
# Each session loads one corner, because the generated clocks' propagated
# latency mixes corners when several are loaded.
if {$mode eq "func"} {
  set tone_inputs    [get_ports {tone_valid tone_first tone_window tone_data[*]}]
  set report_outputs [get_ports {rpt_valid rpt_data[*]}]
  set_propagated_clock [get_clocks {fe_clk ctl_clk}]
  set_input_delay  -clock fe_clk  -add_delay -max 3.3 $tone_inputs
  set_input_delay  -clock fe_clk  -add_delay -min 0.0 $tone_inputs
  set_output_delay -clock ctl_clk -add_delay -max 4.4 $report_outputs
  set_output_delay -clock ctl_clk -add_delay -min 0.0 $report_outputs

  # Tone hold at the fast corner, report setup at the slow one
  if {$corner eq "fast"} {
    set name  tone_hold
    set paths [list -from [get_clocks fe_clk] -path_delay min]
  } else {
    set name  report_setup
    set paths [list -to [get_clocks ctl_clk] -path_delay max]
  }
  set worst ""
  set counted 0
  foreach path_end [find_timing_paths {*}$paths -group_path_count 100000 -sort_by_slack] {
    incr counted
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    cannot_run "no $name path of the forwarded clocks at $corner"
  }
  puts [format "FORWARDED result %s %s %s %.3f endpoints %d" $mode $corner $name [expr {[$worst slack] * 1e9}] $counted]
  set summary $report_dir/${mode}_$corner.$name.summary
  report_checks {*}$paths -group_path_count 5 -format summary -digits 3 > $summary
  set handle [open $summary]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      puts "FORWARDED path $name $line"
    }
  }
  close $handle
  report_checks {*}$paths -group_path_count 5 -digits 3 -format full_clock_expanded \
    > $report_dir/${mode}_$corner.$name.rpt
}
