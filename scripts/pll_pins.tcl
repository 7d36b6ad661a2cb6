# ============================================================================
# pll_pins.tcl : PLL control pins to REF_CLK, LOCK wires
# ============================================================================

# Sourced by flat_timing.tcl on the linked flat design. The slack is taken
# against the specification's 1.5 ns setup and 0.8 ns hold rather than the
# PLL view's own values, so a wrong view cannot hide a miss. Both are shown.
set pll_setup_ns [setting PLL_SETUP_NS 1.5]
set pll_hold_ns  [setting PLL_HOLD_NS 0.8]

set pll_setup ""
set pll_hold  ""
foreach pin_name {EN TRIM[0] TRIM[1] TRIM[2] TRIM[3]} {
  set pin [get_pins u_pll/$pin_name]
  if {$pin eq ""} {
    cannot_run "no pin u_pll/$pin_name"
  }

  foreach side {max min} limit [list $pll_setup_ns $pll_hold_ns] {
    set worst ""
    foreach path_end [find_timing_paths -to $pin -path_delay $side -group_path_count 4 -endpoint_path_count 4] {
      if {![$path_end is_check]} {
        continue
      }
      set clock [$path_end target_clk]
      if {$clock eq "NULL" || [get_name $clock] ne "clk_ref"} {
        puts "PLL_PINS $mode $corner u_pll/$pin_name checked against [expr {$clock eq "NULL" ? "no clock" : [get_name $clock]}]"
        continue
      }
      if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      cannot_run "no $side check of u_pll/$pin_name against clk_ref in $mode at $corner"
    }

    # The view's margin is swapped for the specification's
    set slack  [expr {[$worst slack] * 1e9}]
    set margin [expr {[$worst margin] * 1e9}]
    set spec   [expr {$slack + $margin - $limit}]
    puts [format "PLL_PINS pin %s %s u_pll/%s %s slack %.3f view %.3f spec_margin %.3f view_margin %.3f" \
            $mode $corner $pin_name [expr {$side eq "max" ? "setup" : "hold"}] $spec $slack $limit $margin]
    if {$side eq "max"} {
      if {$pll_setup eq "" || $spec < $pll_setup} { set pll_setup $spec }
    } else {
      if {$pll_hold eq "" || $spec < $pll_hold} { set pll_hold $spec }
    }
  }
}
puts [format "PLL_PINS result %s %s setup %.3f hold %.3f" $mode $corner $pll_setup $pll_hold]

# ----------------------------------------------------------------------------
# LOCK wires to the synchronizers' first stages
# ----------------------------------------------------------------------------
set lock_report $report_dir/${mode}_$corner.lock.rpt
file delete $lock_report
foreach sampled {u_reset_ctl.u_lock_main_sync.sampled_reg/D u_reset_ctl.u_lock_ref_sync.sampled_reg/D} {
  set pin [get_pins -quiet $sampled]
  if {$pin eq ""} {
    cannot_run "no pin $sampled"
  }
  set paths [list -through [get_pins u_pll/LOCK] -to $pin -path_delay max]
  set path_end [lindex [find_timing_paths {*}$paths] 0]
  if {$path_end eq "" || ![$path_end is_path_delay]} {
    cannot_run "u_pll/LOCK to $sampled has no delay bound in $mode at $corner"
  }
  puts [format "PLL_PINS lock %s %s %s arrival %.3f required %.3f slack %.3f" $mode $corner $sampled \
          [expr {[$path_end data_arrival_time] * 1e9}] [expr {[$path_end data_required_time] * 1e9}] \
          [expr {[$path_end slack] * 1e9}]]
  report_checks {*}$paths -digits 3 -fields {slew cap fanout} >> $lock_report
}

set handle [open $lock_report]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    puts "PLL_PINS lock path $mode $corner $line"
  }
}
close $handle
