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
# The front end launches the tones on fe_clk and the controller takes the
# reports and launches rpt_ready on ctl_clk, so all six relations are timed
# again from those port clocks. A port delay with a reference pin cannot be
# replaced in OpenSTA, so these are added beside the SDC's, and only paths of
# the port clocks are read. Each session loads one corner, because the
# generated clocks' propagated latency mixes corners when several are loaded.
if {$mode eq "func"} {
  set tone_inputs    [get_ports {tone_valid tone_first tone_window tone_data[*]}]
  set report_outputs [get_ports {rpt_valid rpt_data[*]}]
  set ready_input    [get_ports rpt_ready]
  set_propagated_clock [get_clocks {fe_clk ctl_clk}]
  set_input_delay  -clock fe_clk  -add_delay -max 3.3 $tone_inputs
  set_input_delay  -clock fe_clk  -add_delay -min 0.0 $tone_inputs
  set_output_delay -clock ctl_clk -add_delay -max 4.4 $report_outputs
  set_output_delay -clock ctl_clk -add_delay -min 0.0 $report_outputs
  set_input_delay  -clock ctl_clk -add_delay -max 4.4 $ready_input
  set_input_delay  -clock ctl_clk -add_delay -min 0.0 $ready_input

  # Sign-off's derates and uncertainty, whatever the SDC holds
  set forwarded_derate_early 0.95
  set forwarded_derate_late  1.05
  set forwarded_setup_uncertainty 0.245
  set forwarded_hold_uncertainty  0.050
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $forwarded_derate_early $kind
    set_timing_derate -late  $forwarded_derate_late  $kind
  }
  set_clock_uncertainty -setup $forwarded_setup_uncertainty [get_clocks {clk_main fe_clk ctl_clk}]
  set_clock_uncertainty -hold  $forwarded_hold_uncertainty  [get_clocks {clk_main fe_clk ctl_clk}]
  puts [format "FORWARDED conditions %s %s derate early %.2f late %.2f, uncertainty setup %.3f hold %.3f ns" \
          $mode $corner $forwarded_derate_early $forwarded_derate_late \
          $forwarded_setup_uncertainty $forwarded_hold_uncertainty]

  foreach {name direction clock side} {
    tone_setup   -from fe_clk  max
    tone_hold    -from fe_clk  min
    report_setup -to   ctl_clk max
    report_hold  -to   ctl_clk min
    ready_setup  -from ctl_clk max
    ready_hold   -from ctl_clk min
  } {
    set paths [list $direction [get_clocks $clock] -path_delay $side]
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
    # The path's pins run from the endpoint back through the launch clock
    set start ""
    foreach pin [[$worst path] pins] {
      if {[sta::is_clock $pin]} {
        break
      }
      set start [get_full_name $pin]
    }
    set end   [get_full_name [[$worst vertex] pin]]
    puts [format "FORWARDED result %s %s %s %.3f from %s to %s endpoints %d" \
            $mode $corner $name [expr {[$worst slack] * 1e9}] $start $end $counted]

    set summary $report_dir/${mode}_$corner.$name.summary
    report_checks {*}$paths -group_path_count 5 -format summary -digits 3 > $summary
    set handle [open $summary]
    foreach line [split [read $handle] "\n"] {
      if {[string trim $line] ne ""} {
        puts "FORWARDED path $corner $name $line"
      }
    }
    close $handle
    report_checks {*}$paths -group_path_count 5 -digits 3 -format full_clock_expanded \
      > $report_dir/${mode}_$corner.$name.rpt
  }
}
