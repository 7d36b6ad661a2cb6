# ============================================================================
# handoff_views.tcl : hand-off abstract or timing model of a level
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Abstract, in OpenROAD from the final database
if {[setting VIEW] eq "lef"} {
  source [file dirname [info script]]/open.tcl
  read_db [flow_setting HANDOFF_SOURCE $build/8_final.odb]
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT).partial
  file rename -force $::env(HANDOFF_OUT).partial $::env(HANDOFF_OUT)
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one mode at one corner, in OpenSTA
# ----------------------------------------------------------------------------
proc cannot_run {message} {
  puts "HANDOFF VIEW FAIL: $message"
  exit 1
}

proc require {path} {
  if {![file readable $path] || [file size $path] == 0} {
    cannot_run "missing or empty $path"
  }
  return $path
}

set level   [setting HANDOFF_LEVEL]
set mode    [setting HANDOFF_MODE func]
set corner  [setting CORNER slow]
set signoff [setting HANDOFF_SIGNOFF build/signoff]
set out     [setting HANDOFF_OUT]
set figures [setting HANDOFF_FIGURES]
set arcs    [setting HANDOFF_ARCS flat]
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {$level ni {npd_corr npd_top} || ![info exists cell_corner($corner)] || $out eq ""
    || $arcs ni {flat model}} {
  cannot_run "level '$level', corner '$corner', arcs '$arcs' or output '$out' is not known"
}

# Sign-off run of the level, such as npd_top-eco1 for the ECO of the top
set run [setting HANDOFF_RUN $level]

# The nominal model is written by write_timing_model in a session of its
# own, started here. In the session that measured the figures, it changed
# them by up to 11 ps when it ran first, and its own output arcs by up to
# 55 ps when it ran last.
set phase [setting HANDOFF_PHASE figures]
if {$phase eq "figures"} {
  file delete -force $out.model
  set model_job [exec env HANDOFF_PHASE=model sta -no_init -no_splash -exit [info script] \
                   > $out.model.log 2>@1 &]
}

# Only this corner's libraries are loaded, because with several corners the
# model of a fast corner was written with slow delays.
read_liberty [require [setting FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib]
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty [require [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib]
}
read_liberty [require views/pll_122m88_$corner.lib]

# The top is linked flat, each partition with its own netlist and extraction
read_verilog [require $signoff/npd_corr/layout/final.v]
if {$level eq "npd_top"} {
  read_verilog [require $signoff/$run/layout/final.v]
}
if {![link_design $level]} {
  cannot_run "$level does not link"
}

# The sign-off SDC of the mode is read without set_driving_cell, which
# write_timing_model would count into every arc, and without port delays.
proc set_driving_cell {args} {}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
set ::clock_tree_built 1
read_sdc [require constraints/$level.$mode.sdc]
rename set_input_delay {}
rename set_output_delay {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay

set spef_name $cell_corner($corner)
read_spef [require $signoff/$run/parasitics/$spef_name.spef]
if {$level eq "npd_top"} {
  foreach partition [get_cells -filter "ref_name == npd_corr" *] {
    read_spef -path [get_full_name $partition] [require $signoff/npd_corr/parasitics/$spef_name.spef]
  }
}
set_clock_uncertainty 0 [all_clocks]

# Nominal model: pin capacitances, clock tree and output delay tables
if {$phase eq "model"} {
  write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $out.model.partial
  file rename -force $out.model.partial $out.model
  exit 0
}

# ----------------------------------------------------------------------------
# Clocks at the ports
# ----------------------------------------------------------------------------
set clock_ports {}
set port_clocks {}
set forwarded {}
set inner_clocks {}
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  set ports [get_ports -quiet $sources]
  lappend clock_ports {*}$sources
  if {[llength $ports] == 1 && [get_property $ports direction] eq "input"} {
    lappend port_clocks [list [get_name $clock] [get_full_name $ports]]
  } elseif {[llength $ports] == 1} {
    lappend forwarded [get_name $clock]
  } elseif {![get_property $clock is_generated]} {
    lappend inner_clocks [get_name $clock]
  }
}
set data_inputs [get_ports -quiet [lmap port [all_inputs] {
  expr {[get_full_name $port] in $clock_ports ? [continue] : [get_full_name $port]}}]]
set outputs [get_ports -quiet [lmap port [all_outputs] {
  expr {[get_full_name $port] in $clock_ports ? [continue] : [get_full_name $port]}}]]

# ----------------------------------------------------------------------------
# Port figures with the sign-off derates
# ----------------------------------------------------------------------------
# write_timing_model leaves the SDC's derates out, so its setup and hold
# arcs were up to 0.16 ns optimistic. They are replaced by the flat timing
# with the derates, from a zero input delay at the clock's source: setup is
# the data's late arrival less the capture clock's early arrival plus the
# setup time, hold the clock's late arrival plus the hold time less the
# data's early arrival. Each figure is the worst of its port, clock, check
# and data transition.
proc worst_end {ends} {
  set worst ""
  foreach path_end $ends {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc input_figures {clock inputs} {
  set result {}
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach transition {rise fall} {
      foreach side {max min} {
        set path_end [worst_end [find_timing_paths -${transition}_from $port -to [get_clocks $clock] \
                                   -path_delay $side -group_path_count 1]]
        if {$path_end eq ""} {
          continue
        }
        set arrival [expr {[$path_end data_arrival_time] * 1e9}]
        set clock_delay [expr {[$path_end target_clk_delay] * 1e9}]
        set margin [expr {[$path_end margin] * 1e9}]
        if {$side eq "max"} {
          lappend result [list [get_full_name $port] setup $transition [expr {$arrival - $clock_delay + $margin}]]
        } else {
          lappend result [list [get_full_name $port] hold $transition [expr {$clock_delay + $margin - $arrival}]]
        }
      }
    }
  }
  unset_input_delay -clock [get_clocks $clock] $inputs
  return $result
}

proc output_figures {clock outputs} {
  set result {}
  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    foreach transition {rise fall} {
      foreach {side kind} {max output min output_min} {
        set path_end [worst_end [find_timing_paths -from [get_clocks $clock] -${transition}_to $port \
                                   -path_delay $side -group_path_count 1]]
        if {$path_end ne ""} {
          lappend result [list [get_full_name $port] $kind $transition [expr {[$path_end data_arrival_time] * 1e9}]]
        }
      }
    }
  }
  unset_output_delay -clock [get_clocks $clock] $outputs
  return $result
}

# ----------------------------------------------------------------------------
# Check arcs of the clocks that enter at a port
# ----------------------------------------------------------------------------
set checks [dict create]
if {$arcs eq "flat"} {
  foreach entry $port_clocks {
    lassign $entry clock clock_port
    foreach figure [input_figures $clock $data_inputs] {
      lassign $figure port kind transition value
      dict set checks $port "$clock_port $kind" $transition $value
    }
  }
}

# ----------------------------------------------------------------------------
# Figures against the forwarded clocks
# ----------------------------------------------------------------------------
# A clock that starts inside the level reaches the neighbours only through
# its generated copies on output ports, which Liberty cannot relate a check
# or an output delay to. Its ports get figures against the copy named below
# instead, counted from the copy's edge at its port: an input's setup and
# hold, and an output's latest and earliest data after that edge. They go
# into the delivered SDC. Each is the worst over the group's bits.
set forwarded_of {rpt_* ctl_clk * fe_clk}
if {$figures ne ""} {
  set groups [dict create]
  foreach clock $inner_clocks {
    set references {}
    foreach name $forwarded {
      set clock_pin [lindex [get_property [get_clocks $name] sources] 0]
      dict set references $name [list [get_property $clock_pin arrival_max_rise] \
                                   [get_property $clock_pin arrival_min_rise]]
    }
    foreach figure [concat [input_figures $clock $data_inputs] [output_figures $clock $outputs]] {
      lassign $figure port kind transition value
      foreach {pattern reference} $forwarded_of {
        if {[string match $pattern $port]} {
          break
        }
      }
      if {![dict exists $references $reference]} {
        cannot_run "$port is timed to $clock, and no forwarded clock $reference is defined"
      }
      lassign [dict get $references $reference] late early
      switch $kind {
        setup      { set value [expr {$value + $late}] }
        hold       { set value [expr {$value - $early}] }
        output     { set value [expr {$value - $early}] }
        output_min { set value [expr {$value - $late}] }
      }
      regsub {\[\d+\]$} $port {} group
      set key [list $group $reference [expr {$kind in {setup hold} ? "input" : "output"}]]
      set slot [expr {$kind in {setup output} ? 0 : 1}]
      set pair [expr {[dict exists $groups $key] ? [dict get $groups $key] : {{} {}}}]
      set held [lindex $pair $slot]
      if {$held eq "" || ($kind eq "output_min" ? $value < $held : $value > $held)} {
        lset pair $slot $value
      }
      dict set groups $key $pair
    }
  }
  set file [open $figures w]
  dict for {key pair} $groups {
    # An input without a hold check, such as rst_n, has no early figure
    set pair [lmap value $pair {if {$value eq ""} {string cat -} {format %.3f $value}}]
    puts $file [format "  {%-16s %-8s %-7s %8s %8s}" {*}$key {*}$pair]
  }
  close $file
}

# ----------------------------------------------------------------------------
# Nominal model, with the flat checks in place of its own
# ----------------------------------------------------------------------------
set waited 0
while {![file exists $out.model] && ![catch {exec kill -0 $model_job}] && $waited < 3600} {
  after 2000
  incr waited 2
}
if {![file exists $out.model]} {
  cannot_run "the model session wrote no model, see [file tail $out.model.log]"
}
file delete $out.model.log

# The model's own checks are dropped and the flat ones written in their place
set channel [open $out.model]
set model [split [read $channel] "\n"]
close $channel
set lines {}
set pin ""
set held 0
foreach line $model {
  if {$held} {
    append group "$line\n"
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      set held 0
      if {$arcs eq "model" || ![regexp {timing_type : (setup|hold)_rising;} $group]} {
        lappend lines [string trimright $group "\n"]
      }
    }
    continue
  }
  if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set held 1
    set depth 1
    set group "$line\n"
    continue
  }
  lappend lines $line
  if {[regexp {^(\s*)pin\s*\(\s*"([^"]+)"\s*\)} $line -> indent pin]} {
    set pin_indent $indent
    continue
  }
  if {$pin ne "" && [regexp {^\s*capacitance\s*:} $line] && [dict exists $checks $pin]} {
    dict for {key values} [dict get $checks $pin] {
      lassign $key clock_port kind
      lappend lines "$pin_indent  timing() {"
      lappend lines "$pin_indent    related_pin : \"$clock_port\";"
      lappend lines "$pin_indent    timing_type : ${kind}_rising;"
      foreach transition {rise fall} {
        if {[dict exists $values $transition]} {
          lappend lines "$pin_indent    ${transition}_constraint(scalar) {"
          lappend lines [format "%s      values(\"%.5f\");" $pin_indent [dict get $values $transition]]
          lappend lines "$pin_indent    }"
        }
      }
      lappend lines "$pin_indent  }"
    }
    dict unset checks $pin
    set pin ""
  }
}
if {[dict size $checks] > 0} {
  cannot_run "no pin in the model for [dict keys $checks]"
}
set file [open $out.partial w]
puts -nonewline $file [join $lines "\n"]
close $file
file delete $out.model

file rename -force $out.partial $out
puts "HANDOFF VIEW PASS: [file tail $out], $arcs check arcs, [llength $port_clocks] port clocks, inner clocks: $inner_clocks"
exit 0
