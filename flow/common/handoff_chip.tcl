# ============================================================================
# handoff_chip.tcl : chip-level windows of the forwarded-clock ports
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts "HANDOFF CHIP FAIL: $message"
  exit 1
}

set corner   [setting CHIP_CORNER]
set source   [setting CHIP_SOURCE]
set view     [setting CHIP_VIEW]
set out      [setting CHIP_OUT]
set patterns [setting CHIP_PORTS {tone_* rpt_*}]
if {$corner eq "" || $out eq "" || ![file readable $source] || ![file readable $view]} {
  cannot_run "corner '$corner', output '$out', delivered SDC '$source' or view '$view' is missing"
}

# Pins and buses of the view, so that a bus is written with its bits
set channel [open $view]
set library [read $channel]
close $channel
set pins [regexp -all -inline {\n\s*pin\("(\w+)"\)} $library]
set buses [regexp -all -inline {\n\s*bus\("(\w+)"\)} $library]
set pins [lmap {match pin} $pins {set pin}]
set buses [lmap {match bus} $buses {set bus}]

# ----------------------------------------------------------------------------
# Figures of the delivered functional SDC
# ----------------------------------------------------------------------------
# The windows are the forwarded_timing list of the same corner, so the chip
# reads the figures that the view check holds against flat timing.
set channel [open $source]
set text [read $channel]
close $channel

if {![regexp -line {^set\s+main_period\s+(\S+)\s*$} $text -> period]
    || ![string is double -strict $period]} {
  cannot_run "$source sets no main_period"
}
foreach side {setup hold} {
  set pattern [format {^set_clock_uncertainty\s+-%s\s+(\S+)\s+\[get_clocks \{[^\}]*\mfe_clk\M} $side]
  if {![regexp -line $pattern $text -> uncertainty($side)]} {
    cannot_run "$source sets no $side uncertainty on fe_clk"
  }
}
if {![regexp {\nset forwarded_timing \{\n(.*?)\n\}} $text -> block]} {
  cannot_run "$source holds no forwarded_timing list"
}

array set chip_clock {fe_clk npd_fe_clk ctl_clk npd_ctl_clk}
set inputs {}
set outputs {}
foreach entry $block {
  lassign $entry group clock direction late early
  set wanted 0
  foreach port_pattern $patterns {
    if {[string match $port_pattern $group]} {
      set wanted 1
    }
  }
  if {!$wanted} {
    continue
  }
  if {![info exists chip_clock($clock)] || $direction ni {input output}
      || ![string is double -strict $late] || ![string is double -strict $early]} {
    cannot_run "$source: no window can be written from {$entry}"
  }
  if {$group in $buses} {
    set pattern "\$npd_instance/$group\\\[*\\\]"
  } elseif {$group in $pins} {
    set pattern "\$npd_instance/$group"
  } else {
    cannot_run "[file tail $view] has no pin or bus $group"
  }
  lappend ${direction}s [list $group $chip_clock($clock) $late $early "\"$pattern\""]
}
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  cannot_run "$source states no input or no output of $patterns"
}

# ----------------------------------------------------------------------------
# Chip-level SDC
# ----------------------------------------------------------------------------
set name [file tail $out]
set lines [list \
  "# ============================================================================" \
  "# $name : npd_top port windows for the chip, $corner corner" \
  "# ============================================================================" \
  "" \
  "# The chip sets npd_instance to the hierarchical name of its npd_top" \
  "# instance before it reads this file, beside the block's view" \
  "# npd_top_func_$corner.lib." \
  "if {!\[info exists npd_instance\]} {" \
  "  error \"$name: npd_instance names no npd_top instance\"" \
  "}" \
  "" \
  "# ----------------------------------------------------------------------------" \
  "# Forwarded clocks" \
  "# ----------------------------------------------------------------------------" \
  "# clk_main starts at the PLL inside the block, and the view has no arc to" \
  "# fe_clk or ctl_clk from any input, so each pin is the source of a clock of" \
  "# its own. Every window below counts from that clock's edge at its pin." \
  "# The uncertainty is sign-off's for clk_main and is not held in any window." \
  [format "set npd_main_period %s" $period] \
  "create_clock -name npd_fe_clk  -period \$npd_main_period \[get_pins \$npd_instance/fe_clk\]" \
  "create_clock -name npd_ctl_clk -period \$npd_main_period \[get_pins \$npd_instance/ctl_clk\]" \
  [format "set_clock_uncertainty -setup %s \[get_clocks {npd_fe_clk npd_ctl_clk}\]" $uncertainty(setup)] \
  [format "set_clock_uncertainty -hold  %s \[get_clocks {npd_fe_clk npd_ctl_clk}\]" $uncertainty(hold)] \
  "" \
  "# The block's inputs carry output delays and its outputs input delays, as" \
  "# the chip sees them. For an input, -max is the block's setup before the" \
  "# next edge and -min its hold after the edge, negated. For an output, -max" \
  "# is the latest and -min the earliest data after the edge. Each is flat" \
  "# timing with the 5% derates, the worst of its bus, with 20 fF on an" \
  "# output. The timer does not derate a port delay again." \
  ]

# Windows by clock, inputs first
array set titles {npd_fe_clk "Tone input, front end on npd_fe_clk" npd_ctl_clk "Reports, controller on npd_ctl_clk"}
foreach clock {npd_fe_clk npd_ctl_clk} {
  lappend lines "" \
    "# ----------------------------------------------------------------------------" \
    "# $titles($clock)" \
    "# ----------------------------------------------------------------------------"
  foreach entry $inputs {
    lassign $entry group entry_clock late early pattern
    if {$entry_clock eq $clock} {
      lappend lines \
        [format "set_output_delay -clock %-11s -max %6.3f \[get_pins %s\]" $clock $late $pattern] \
        [format "set_output_delay -clock %-11s -min %6.3f \[get_pins %s\]" $clock [expr {-$early}] $pattern]
    }
  }
  foreach entry $outputs {
    lassign $entry group entry_clock late early pattern
    if {$entry_clock eq $clock} {
      lappend lines \
        [format "set_input_delay  -clock %-11s -max %6.3f \[get_pins %s\]" $clock $late $pattern] \
        [format "set_input_delay  -clock %-11s -min %6.3f \[get_pins %s\]" $clock $early $pattern]
    }
  }
}

set file [open $out.partial w]
puts $file [join $lines "\n"]
close $file
file rename -force $out.partial $out
puts "HANDOFF CHIP PASS: $name, [llength $inputs] input and [llength $outputs] output groups from [file tail $source]"
exit 0
