# ============================================================================
# handoff_chip_check.tcl : chip-level port windows against flat timing
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts "CHIP cannot run: $message"
  exit 1
}

proc require {path} {
  if {![file readable $path] || [file size $path] == 0} {
    cannot_run "missing or empty $path"
  }
  return $path
}

set corner    [setting CHIP_CORNER slow]
set dir       [setting CHIP_DIR build/handoff]
set sdc       [setting CHIP_SDC $dir/npd_top/npd_top_chip_$corner.sdc]
set wrapper   [setting CHIP_WRAPPER tests/cases/handoff_chip_wrapper.v]
set flat      [setting CHIP_FLAT_ARCS]
set report    [setting CHIP_REPORT]
set extra     [setting CHIP_EXTRA]
set tolerance [setting CHIP_TOLERANCE 0.002]
set instance  [setting CHIP_INSTANCE u_detector]
set patterns  [setting CHIP_PORTS {tone_* rpt_*}]

array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![info exists cell_corner($corner)] || $flat eq "" || $report eq ""} {
  cannot_run "corner '$corner', flat arcs '$flat' or report '$report' is not known"
}

# ----------------------------------------------------------------------------
# Reference: flat timing and sign-off's clock figures
# ----------------------------------------------------------------------------
# The flat figures are the view check's measurement on the delivered
# netlists, extractions and functional SDC, one for each pin, transition and
# check, counted from the forwarded clock's edge at its pin. The period and
# uncertainty are those of the same SDC.
set channel [open [require $flat]]
set flat_lines [split [read $channel] "\n"]
close $channel
set figures {}
set references {}
foreach line $flat_lines {
  if {[lindex $line 0] eq "arc"} {
    lassign $line - port reference kind transition value
    dict set figures $port $kind $transition $value
    dict set references $port $reference
  }
}

set channel [open [require $dir/npd_top/npd_top_func_$corner.sdc]]
set text [read $channel]
close $channel
if {![regexp -line {^set\s+main_period\s+(\S+)\s*$} $text -> period]} {
  cannot_run "the delivered SDC sets no main_period"
}
foreach side {setup hold} {
  set pattern [format {^set_clock_uncertainty\s+-%s\s+(\S+)\s+\[get_clocks \{[^\}]*\mfe_clk\M} $side]
  if {![regexp -line $pattern $text -> uncertainty($side)]} {
    cannot_run "the delivered SDC sets no $side uncertainty on fe_clk"
  }
}

# ----------------------------------------------------------------------------
# Chip: the hand-off view in the wrapper, with the chip-level SDC as delivered
# ----------------------------------------------------------------------------
read_liberty [require [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib]
read_liberty [require $dir/npd_top/npd_top_func_$corner.lib]
read_verilog [require $wrapper]
if {![link_design chip_wrapper]} {
  cannot_run "the wrapper does not link"
}

set npd_instance $instance
read_sdc [require $sdc]

# The chip's own settings, with the cell and net derates that the views expect
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
if {$extra ne ""} {
  puts "CHIP chip-side command: $extra"
  eval $extra
}

# ----------------------------------------------------------------------------
# Every relation at the pins
# ----------------------------------------------------------------------------
# An input's window is read back from the timer as the setup or hold that
# its required time implies, and an output's as the arrival at the pin.
# Pessimism is the window less the flat figure, the reverse for an
# output's earliest data, so a negative figure is kinder.
proc worst_end {ends} {
  set worst ""
  foreach path_end $ends {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

set pins {}
foreach pin [get_pins $npd_instance/*] {
  set name [get_property $pin lib_pin_name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      lappend pins $pin
      break
    }
  }
}
if {[llength $pins] == 0} {
  cannot_run "no pin of $npd_instance matches $patterns"
}

# ----------------------------------------------------------------------------
# Paths for the record
# ----------------------------------------------------------------------------
# The output pins' arrivals are read right after the unfiltered report,
# because the timer crashed on a pin's arrival property before a full
# search and after a search from that pin.
file delete $report
report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
set inputs [get_pins -quiet [lmap pin $pins {
  expr {[get_property $pin direction] eq "input" ? [get_full_name $pin] : [continue]}}]]
set outputs [get_pins -quiet [lmap pin $pins {
  expr {[get_property $pin direction] eq "output" ? [get_full_name $pin] : [continue]}}]]
foreach pin $outputs {
  foreach side {max min} {
    foreach transition {rise fall} {
      dict set arrivals [get_full_name $pin] $side $transition [get_property $pin arrival_${side}_$transition]
    }
  }
}
foreach side {max min} {
  report_checks -to $inputs -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
  report_checks -from $outputs -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
}

set relations 0
set faults {}
set worst_slack(max) ""
set worst_slack(min) ""
set least ""
foreach pin $pins {
  set name [get_property $pin lib_pin_name]
  set direction [get_property $pin direction]
  if {![dict exists $references $name] || [dict get $references $name] ni {fe_clk ctl_clk}} {
    lappend faults "$name has no flat figure against a forwarded clock"
    continue
  }
  set clock npd_[dict get $references $name]
  foreach transition {rise fall} {
    foreach side {max min} {
      if {$direction eq "input"} {
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        set path_end [worst_end [find_timing_paths -${transition}_to $pin -path_delay $side]]
      } else {
        set kind [expr {$side eq "max" ? "output" : "output_min"}]
        set path_end [worst_end [find_timing_paths -${transition}_from $pin -path_delay $side]]
      }
      if {![dict exists $figures $name $kind $transition]} {
        lappend faults "$name $kind $transition has no flat figure"
        continue
      }
      set figure [dict get $figures $name $kind $transition]
      if {$path_end eq "" || [$path_end is_unconstrained]} {
        lappend faults "$name $kind $transition is not constrained"
        continue
      }
      set start_clock [get_property $path_end startpoint_clock]
      set end_clock [get_property $path_end endpoint_clock]
      set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
      set end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
      if {$start_clock ne $clock || $end_clock ne $clock} {
        lappend faults "$name $kind $transition is timed from $start_clock to $end_clock, not on $clock"
        continue
      }

      set required [expr {[$path_end data_required_time] * 1e9}]
      switch $kind {
        setup {
          set window [expr {$period - $uncertainty(setup) - $required}]
          set pessimism [expr {$window - $figure}]
        }
        hold {
          set window [expr {$required - $uncertainty(hold)}]
          set pessimism [expr {$window - $figure}]
        }
        output {
          set window [dict get $arrivals [get_full_name $pin] max $transition]
          set pessimism [expr {$window - $figure}]
        }
        output_min {
          set window [dict get $arrivals [get_full_name $pin] min $transition]
          set pessimism [expr {$figure - $window}]
        }
      }
      set slack [expr {[$path_end slack] * 1e9}]
      set verdict ok
      if {$pessimism < -$tolerance} {
        set verdict KINDER
        lappend faults [format "%s %s %s window %.3f kinder than flat %.4f" $name $kind $transition $window $figure]
      }
      if {$slack < 0} {
        set verdict [expr {$verdict eq "ok" ? "NEGATIVE" : "$verdict NEGATIVE"}]
        lappend faults [format "%s %s %s slack %.3f ns" $name $kind $transition $slack]
      }
      puts [format "CHIP relation %s %-14s %-4s %-10s %-11s slack %7.3f window %7.3f flat %8.4f pessimism %8.4f %s" \
              $corner $name $transition $kind $clock $slack $window $figure $pessimism $verdict]
      incr relations
      if {$worst_slack($side) eq "" || $slack < [lindex $worst_slack($side) 0]} {
        set worst_slack($side) [list $slack "$name $transition"]
      }
      if {$least eq "" || $pessimism < [lindex $least 0]} {
        set least [list $pessimism "$name $kind $transition"]
      }
    }
  }
}

if {$relations == 0} {
  cannot_run "no relation was timed"
}
lassign $worst_slack(max) setup_slack setup_at
lassign $worst_slack(min) hold_slack hold_at
lassign $least pessimism pessimism_at
set summary [format "%d relations on %d pins, least setup slack %.3f ns (%s), least hold slack %.3f ns (%s), least pessimism %.4f ns (%s)" \
               $relations [llength $pins] $setup_slack $setup_at $hold_slack $hold_at $pessimism $pessimism_at]
if {[llength $faults] > 0} {
  puts "CHIP result $corner fail [llength $faults] faults: [join [lrange $faults 0 4] {; }]; $summary"
} else {
  puts "CHIP result $corner pass $summary"
}
