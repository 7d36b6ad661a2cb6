# ============================================================================
# views_derated.tcl : partition timing views with on-chip variation
# ============================================================================

source [file dirname [info script]]/open.tcl

# write_timing_model leaves every set_timing_derate out, so the level's own
# view of this corner (views.tcl) serves as the model. Its check arcs are
# replaced by flat timing with the sign-off derates. Its delay arcs stay
# nominal, because the top's SDC derates the partition's arcs as it does
# every cell, and a second derate would make the early arrivals kinder.
set model_file $build/${design}_$corner.lib
set out $build/derated/${design}_$corner.lib
foreach path [list $build/8_final.odb $build/8_final_$corner.spef $model_file] {
  if {![file readable $path] || [file size $path] == 0} {
    puts "DERATED VIEW FAIL: missing or empty $path"
    exit 1
  }
}

open_checkpoint $build/8_final.odb

# Flow SDC, in which scan_en is free, so that the arcs of both modes are
# timed and each check arc is the worse of the two. It is read without
# set_driving_cell and without port delays, which the measurement sets.
proc set_driving_cell {args} {}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
rename set_input_delay {}
rename set_output_delay {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay

read_corner_parasitics $build/8_final
set_clock_uncertainty 0 [all_clocks]

# Derates as the SDC left them
set derates [file rootname $out].sdc
write_sdc $derates
set handle [open $derates]
set text [read $handle]
close $handle
file delete $derates
array set derate {early {} late {}}
foreach line [split $text "\n"] {
  if {[regexp {^set_timing_derate\s(.*)\s(\S+)$} $line -> options value]} {
    foreach side {early late} {
      if {[regexp -- "-$side\\M" $options]} {
        lappend derate($side) [expr {double($value)}]
      }
    }
  }
}
foreach side {early late} {
  set derate($side) [lsort -unique $derate($side)]
}
puts "Derates: early $derate(early), late $derate(late)"
if {[llength $derate(early)] != 1 || [llength $derate(late)] != 1
    || $derate(early) >= 1.0 || $derate(late) <= 1.0} {
  flow_fault "the SDC sets no uniform early and late derate"
}

# ----------------------------------------------------------------------------
# Check arcs, flat with the derates
# ----------------------------------------------------------------------------
# Each input is timed from a zero input delay at the clock's edge. Setup is
# the data's late arrival less the capture clock's early arrival plus the
# setup time, hold the clock's late arrival plus the hold time less the
# data's early arrival, the worst of each port and transition.
proc worst_end {ends} {
  set worst ""
  foreach path_end $ends {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {[llength [all_clocks]] != 1 || [llength $clock_ports] != 1} {
  flow_fault "the view needs exactly one clock at one port, not [llength [all_clocks]] at $clock_ports"
  finish_stage
}
set clock [get_name [lindex [all_clocks] 0]]
set clock_port [lindex $clock_ports 0]
set data_inputs [get_ports [lmap port [all_inputs] {
  expr {[get_full_name $port] eq $clock_port ? [continue] : [get_full_name $port]}}]]

set checks [dict create]
set_input_delay 0 -clock $clock $data_inputs
foreach port $data_inputs {
  set name [get_full_name $port]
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
        dict set checks $name setup $transition [expr {$arrival - $clock_delay + $margin}]
      } else {
        dict set checks $name hold $transition [expr {$clock_delay + $margin - $arrival}]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Model with the flat check arcs in place of its own
# ----------------------------------------------------------------------------
set handle [open $model_file]
set model [split [read $handle] "\n"]
close $handle

# The pin's own check groups are dropped and the flat ones written after
# its capacitance. Each replaced value is compared with the model's.
proc check_group {indent related kind values} {
  set group [list "$indent  timing() {" "$indent    related_pin : \"$related\";" \
               "$indent    timing_type : ${kind}_rising;"]
  foreach transition {rise fall} {
    if {[dict exists $values $transition]} {
      lappend group "$indent    ${transition}_constraint(scalar) {" \
        [format "%s      values(\"%.5f\");" $indent [dict get $values $transition]] "$indent    }"
    }
  }
  lappend group "$indent  }"
  return $group
}

set scalar_value {_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)}
set lines {}
set pin ""
set pending ""
set held 0
set dropped [dict create]
set written {}
set least ""
foreach line $model {
  if {$held} {
    append group "$line\n"
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      set held 0
      if {[regexp {timing_type : (setup|hold)_rising;} $group -> kind]} {
        dict set dropped $pin $kind 1
        foreach transition {rise fall} {
          if {[regexp "$transition$scalar_value" $group -> value]
              && [dict exists $checks $pin $kind $transition]} {
            set added [expr {[dict get $checks $pin $kind $transition] - $value}]
            if {$least eq "" || $added < [lindex $least 0]} {
              set least [list $added $pin $kind $transition]
            }
          }
        }
      } else {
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
  if {[regexp {^library \((\S+)\)} $line -> library]} {
    if {$library ne "${design}_$corner"} {
      flow_fault "$model_file holds library $library, not ${design}_$corner"
    }
    set line "library (${design}_derated_$corner) \{"
  }
  if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
    set line "${indent}comment                        : \"check arcs timed flat with early $derate(early) and late $derate(late) derates\";"
  }
  lappend lines $line
  if {[regexp {^(\s*)pin\s*\(\s*"([^"]+)"\s*\)} $line -> pin_indent pin]} {
    set pending $pin
    continue
  }

  # A bus's own capacitance belongs to no pin
  if {[regexp {^\s*bus\s*\(} $line]} {
    set pin ""
    set pending ""
  }
  if {$pending ne "" && [regexp {^\s*capacitance\s*:} $line] && [dict exists $checks $pending]} {
    dict for {kind values} [dict get $checks $pending] {
      lappend lines {*}[check_group $pin_indent $clock_port $kind $values]
    }
    lappend written $pending
    set pending ""
  }
}

# Every pin keeps each kind of check it had, and every flat check has a pin
foreach pin [dict keys $checks] {
  if {$pin ni $written} {
    flow_fault "no pin $pin in $model_file for its flat check arcs"
  }
}
dict for {pin kinds} $dropped {
  foreach kind [dict keys $kinds] {
    if {![dict exists $checks $pin $kind]} {
      flow_fault "$pin loses its $kind arc, which flat timing did not find"
    }
  }
}
if {$least ne ""} {
  puts [format "Flat check arcs of %d pins; least change to the model %+.4f ns (%s %s %s)" \
          [llength $written] {*}$least]
}
finish_stage

set handle [open $out.partial w]
puts -nonewline $handle [join $lines "\n"]
close $handle
file rename -force $out.partial $out
puts "DERATED VIEW PASS: [file tail $out], [llength $written] pins with flat check arcs"
