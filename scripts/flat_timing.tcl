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
