# ============================================================================
# clock_insertion.tcl : main clock insertion and skew, flat, one corner
# ============================================================================

set ::env(FLAT_MODE) func
source [file join [file dirname [info script]] flat_timing_load.tcl]

set insertion_limit [setting INSERTION_LIMIT_NS 5.1]
set skew_limit      [setting SKEW_LIMIT_NS 0.6]

# Forwarded clock tolerance from the SDC, or from an extra SDC that restates it
set tolerance ""
foreach path [concat [list $sdc] $extra_sdc] {
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set\s+forwarded_clock_tolerance\M\s*([^;]*?)\s*(;.*)?$} $line -> value]} {
      if {![string is double -strict $value] || $value <= 0} {
        cannot_run "forwarded_clock_tolerance in $path is '$value', not a positive number of ns"
      }
      set tolerance $value
      set tolerance_source $path
    }
  }
  close $handle
}
if {$tolerance eq ""} {
  cannot_run "no 'set forwarded_clock_tolerance' line in $sdc"
}
puts "INSERTION forwarded clock tolerance $tolerance ns ($tolerance_source)"

set clock           [sta::find_clock clk_main]
if {$clock eq "NULL"} {
  cannot_run "no clock clk_main in $sdc"
}

# Derates of the definition, whatever the SDC holds: 5% late for insertion,
# the sign-off pair for the derated skew, none for the nominal spread and the
# forwarded clocks' offset
set insertion_derate 1.05
set early_derate     0.95
proc set_derates {early late} {
  set_timing_derate -early $early -cell_delay
  set_timing_derate -late  $late  -cell_delay
  set_timing_derate -early $early -net_delay
  set_timing_derate -late  $late  -net_delay
}

# Arrivals are read from the timer's graph, which a slack query brings up to date
proc update_arrivals {} {
  sta::worst_slack_cmd max
}

# Latest (max) or earliest (min) path at a pin of the edge that leaves
# u_pll/CLK_OUT rising, whichever edge it becomes at the pin; empty if none.
# At fe_clk and ctl_clk the edge belongs to the generated clock of the port,
# whose propagated source latency is the arrival from u_pll/CLK_OUT.
proc clock_path {pin {clock_name clk_main} {side max}} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> name mark]} {
        continue
      }
      if {$name ne $clock_name || $mark ne "^"} {
        continue
      }
      if {$found eq "" || ($side eq "max" ? [$path arrival] > [$found arrival] : [$path arrival] < [$found arrival])} {
        set found $path
      }
    }
    $paths finish
  }
  return $found
}

# Arrival of that path in ns from the clock's rising edge; empty if none
proc arrival {pin {clock_name clk_main} {side max}} {
  set path [clock_path $pin $clock_name $side]
  if {$path eq ""} {
    return ""
  }
  set rise_time [[sta::find_clock $clock_name] time rise]
  return [expr {([$path arrival] - $rise_time) * 1e9}]
}

set_derates $early_derate $insertion_derate
update_arrivals

# Arrivals count from u_pll/CLK_OUT, so a source latency in the SDC is taken off
set source_pin [sta::find_pin u_pll/CLK_OUT]
if {$source_pin eq "NULL"} {
  cannot_run "no pin u_pll/CLK_OUT"
}
set source [arrival $source_pin]
if {$source eq ""} {
  cannot_run "clk_main does not start at u_pll/CLK_OUT"
}

# ----------------------------------------------------------------------------
# Sinks: flop and SRAM clock pins by clock
# ----------------------------------------------------------------------------
# A register that neither clock reaches belongs to the main domain unless it
# is a spare cell (name spare_*). The flow's spare flops are clocked, so they
# count with clk_main.
set sinks {}
set flops 0
set sram_pins 0
array set srams {}
set unreached {}
set stray_flops {}
array set by_clock {}
foreach kind {flop sram} {
  foreach name {clk_main clk_ref both none spare} {
    set by_clock($kind,$name) 0
  }
}
foreach pin [all_registers -clock_pins] {
  set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
  set kind [expr {[string match RM_IHPSG13_* $cell] ? "sram" : "flop"}]
  set main_time [arrival $pin]
  set ref_time [arrival $pin clk_ref]
  if {$main_time ne "" && $ref_time ne ""} {
    set domain both
  } elseif {$main_time ne ""} {
    set domain clk_main
  } elseif {$ref_time ne ""} {
    set domain clk_ref
  } elseif {[string match spare_* [get_name [$pin instance]]]} {
    set domain spare
  } else {
    set domain none
  }
  incr by_clock($kind,$domain)
  if {$domain eq "none"} {
    if {$kind eq "sram"} {
      lappend unreached [get_full_name $pin]
    } else {
      lappend stray_flops [get_full_name $pin]
    }
  }
  if {$main_time eq ""} {
    continue
  }
  lappend sinks $pin
  if {$kind eq "sram"} {
    incr sram_pins
    set srams([get_full_name [$pin instance]]) 1
  } else {
    incr flops
  }
}
foreach kind {flop sram} {
  puts [format "INSERTION %-4s clock pins: clk_main %d, clk_ref %d, both %d, none %d, spare %d" $kind \
          $by_clock($kind,clk_main) $by_clock($kind,clk_ref) $by_clock($kind,both) $by_clock($kind,none) $by_clock($kind,spare)]
}
set sram_count [array size srams]
puts "INSERTION sinks: $flops flop clock pins, $sram_pins clock pins of $sram_count SRAMs"
if {[llength $sinks] == 0} {
  cannot_run "clk_main reaches no register"
}

# Late arrivals, derated
set latest ""
set latest_pin ""
set sum 0.0
foreach pin $sinks {
  set time [expr {[arrival $pin] - $source}]
  set sum [expr {$sum + $time}]
  if {$latest eq "" || $time > $latest} {
    set latest $time
    set latest_pin [get_full_name $pin]
  }
}
set derated_mean [expr {$sum / [llength $sinks]}]
foreach port {fe_clk ctl_clk} {
  set pin [sta::find_pin $port]
  if {$pin ne "NULL" && [sta::find_clock $port] ne "NULL" && [set time [arrival $pin $port]] ne ""} {
    set derated_offset($port) [expr {$time - $source - $derated_mean}]
  }
}

# ----------------------------------------------------------------------------
# Derated skew, common path pessimism removed
# ----------------------------------------------------------------------------
# A pair of sinks is skewed by the late arrival of one less the early arrival
# of the other, less the late-early gap at their last common pin. The pairs
# that part at a tree pin are taken from two different branches below it,
# with the latest late arrival of one branch and the earliest early arrival
# of another. Every pair parts at exactly one pin, so the largest value over
# the tree's branching pins is the largest over every pair of sinks.
array set late_below {}
array set early_below {}
array set branches {}
foreach pin $sinks {
  set late_path  [clock_path $pin clk_main max]
  set early_path [clock_path $pin clk_main min]
  if {$early_path eq ""} {
    cannot_run "no early arrival of clk_main at [get_full_name $pin]"
  }
  set route($pin) [$late_path pins]
  if {$route($pin) ne [$early_path pins]} {
    cannot_run "clk_main reaches [get_full_name $pin] by different late and early paths, where the skew method needs a tree"
  }
  set late  [$late_path arrival]
  set early [$early_path arrival]
  set below ""
  foreach node $route($pin) {
    if {![info exists late_below($node)] || $late > [lindex $late_below($node) 0]} {
      set late_below($node) [list $late $pin]
    }
    if {![info exists early_below($node)] || $early < [lindex $early_below($node) 0]} {
      set early_below($node) [list $early $pin]
    }
    if {$below ne ""} {
      set branches($node,$below) 1
    }
    set below $node
  }
}
array set branches_of {}
foreach key [array names branches] {
  lassign [split $key ,] node below
  lappend branches_of($node) $below
}

set derated_skew ""
foreach node [array names branches_of] {
  if {[llength $branches_of($node)] < 2} {
    continue
  }
  set late_node  [arrival $node clk_main max]
  set early_node [arrival $node clk_main min]
  if {$late_node eq "" || $early_node eq ""} {
    cannot_run "no late and early arrival of clk_main at tree pin [get_full_name $node]"
  }
  set late_branches  [lsort -real -decreasing -index 0 [lmap below $branches_of($node) {concat $late_below($below) $below}]]
  set early_branches [lsort -real -increasing -index 0 [lmap below $branches_of($node) {concat $early_below($below) $below}]]
  foreach {late_entry early_entry} [list [lindex $late_branches 0] [lindex $early_branches 0] \
                                         [lindex $late_branches 0] [lindex $early_branches 1] \
                                         [lindex $late_branches 1] [lindex $early_branches 0]] {
    lassign $late_entry late late_sink late_branch
    lassign $early_entry early early_sink early_branch
    if {$late_branch eq $early_branch} {
      continue
    }
    set value [expr {($late - $early) * 1e9 - ($late_node - $early_node)}]
    if {$derated_skew eq "" || $value > $derated_skew} {
      set derated_skew $value
      set skew_late_sink $late_sink
      set skew_early_sink $early_sink
    }
  }
}
if {$derated_skew eq ""} {
  cannot_run "the clk_main tree has no branching pin"
}

# The pair's own common pin and figure, which must agree with the tree's
foreach node $route($skew_late_sink) {
  if {$node in $route($skew_early_sink)} {
    set common_pin $node
    break
  }
}
set late_latest    [expr {[arrival $skew_late_sink clk_main max] - $source}]
set early_earliest [expr {[arrival $skew_early_sink clk_main min] - $source}]
set credit [expr {[arrival $common_pin clk_main max] - [arrival $common_pin clk_main min]}]
set pair_skew [expr {$late_latest - $early_earliest - $credit}]
if {abs($pair_skew - $derated_skew) > 1e-6} {
  cannot_run [format "derated skew %.6f ns of the tree and %.6f ns of its pair disagree" $derated_skew $pair_skew]
}
set source_node [lindex $route($skew_late_sink) end]
set uncredited [expr {([lindex $late_below($source_node) 0] - [lindex $early_below($source_node) 0]) * 1e9}]
set skew_latest_pin   [get_full_name $skew_late_sink]
set skew_earliest_pin [get_full_name $skew_early_sink]

puts [format "INSERTION derated %-5s clk_main skew %.3f ns (early %.2f, late %.2f, common path pessimism %.3f ns removed at %s), %.3f ns without the removal" \
        $corner $derated_skew $early_derate $insertion_derate $credit [get_full_name $common_pin] $uncredited]
puts [format "INSERTION derated %-5s latest  %s late %.3f ns" $corner $skew_latest_pin $late_latest]
puts [format "INSERTION derated %-5s earliest %s early %.3f ns" $corner $skew_earliest_pin $early_earliest]
puts "INSERTION derated $corner method: the latest late arrival down one branch of each branching pin of the clk_main tree, less the earliest early arrival down another branch and less the pin's own late-early gap, taken at its largest over the tree, which is the largest over every pair of sinks"

# Nominal arrivals
set_derates 1.0 1.0
update_arrivals
set source [arrival $source_pin]

set earliest ""
set nominal_latest ""
set sum 0.0
foreach pin $sinks {
  set time [expr {[arrival $pin] - $source}]
  set sum [expr {$sum + $time}]
  if {$earliest eq "" || $time < $earliest} {
    set earliest $time
    set earliest_pin [get_full_name $pin]
  }
  if {$nominal_latest eq "" || $time > $nominal_latest} {
    set nominal_latest $time
    set nominal_latest_pin [get_full_name $pin]
  }
}
set mean [expr {$sum / [llength $sinks]}]
set skew [expr {$nominal_latest - $earliest}]

# ----------------------------------------------------------------------------
# Clock outputs against the mean register arrival
# ----------------------------------------------------------------------------
set outputs_fail {}
foreach port {fe_clk ctl_clk} {
  set pin [sta::find_pin $port]
  if {$pin eq "NULL" || [sta::find_clock $port] eq "NULL"} {
    cannot_run "no port $port with its generated clock"
  }
  set time [arrival $pin $port]
  if {$time eq ""} {
    lappend outputs_fail "$port not reached by clk_main"
    continue
  }
  if {![info exists derated_offset($port)]} {
    lappend outputs_fail "$port not reached by clk_main with the late derate"
    continue
  }
  set time [expr {$time - $source}]
  set offset($port) [expr {$time - $mean}]
  puts [format "INSERTION port %-5s %-8s %.3f ns, %+.3f ns from the mean, tolerance %.3f ns, no derate (%+.3f ns with both late by %.2f)" \
          $corner $port $time $offset($port) $tolerance \
          $derated_offset($port) $insertion_derate]
  if {abs($offset($port)) > $tolerance} {
    lappend outputs_fail [format "%s %+.3f ns from the mean, over the %.3f ns tolerance" $port $offset($port) $tolerance]
  }
  if {$time < $earliest || $time > $nominal_latest} {
    lappend outputs_fail [format "%s at %.3f ns outside the registers' %.3f to %.3f ns" $port $time $earliest $nominal_latest]
  }
}

puts [format "INSERTION latest  %-5s %.3f ns (late derate %.2f) at %s" $corner $latest $insertion_derate $latest_pin]
puts [format "INSERTION nominal %-5s %.3f to %.3f ns, mean %.3f ns, earliest at %s, latest at %s" \
        $corner $earliest $nominal_latest $mean $earliest_pin $nominal_latest_pin]

# ----------------------------------------------------------------------------
# Delay cells on the clock trees
# ----------------------------------------------------------------------------
# A delay cell's slow, load-dependent edge does not belong in a clock tree,
# from either source to the sinks, partitions included.
set clock_delay_cells {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_dlygate*"] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set clocks {}
    foreach clock_name {clk_main clk_ref} {
      if {[arrival $pin $clock_name] ne ""} {
        lappend clocks $clock_name
      }
    }
    if {$clocks ne ""} {
      set name [get_full_name $cell]
      puts "INSERTION delay cell $name ([get_property $cell ref_name]) on [join $clocks {, }]"
      lappend clock_delay_cells $name
    }
  }
}
puts "INSERTION delay cells on clk_main and clk_ref: [llength $clock_delay_cells]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set faults {}
set srams_expected [setting SRAM_COUNT 18]
if {$sram_count != $srams_expected} {
  lappend faults "clk_main reaches $sram_count of $srams_expected SRAMs"
}
if {$unreached ne ""} {
  lappend faults "[llength $unreached] SRAM clock pins not reached ([lindex $unreached 0])"
}
if {$stray_flops ne ""} {
  lappend faults "[llength $stray_flops] main-domain flops not reached by clk_main ([lindex $stray_flops 0])"
}
if {$latest > $insertion_limit} {
  lappend faults [format "insertion %.3f ns over %.1f" $latest $insertion_limit]
}
# The derated skew of a pair is never below its nominal skew, so the nominal
# spread is only reported
if {$derated_skew > $skew_limit} {
  lappend faults [format "clk_main skew %.3f ns over %.1f, derated early %.2f late %.2f with the common path pessimism removed (latest %s, earliest %s)" \
                    $derated_skew $skew_limit $early_derate $insertion_derate $skew_latest_pin $skew_earliest_pin]
}
if {$clock_delay_cells ne ""} {
  set named [lrange [lsort -dictionary $clock_delay_cells] 0 9]
  if {[llength $clock_delay_cells] > 10} {
    lappend named "[expr {[llength $clock_delay_cells] - 10}] more"
  }
  lappend faults "[llength $clock_delay_cells] delay cells on clock nets ([join $named {, }])"
}
set faults [concat $faults $outputs_fail]

set figure [format "%s: insertion %.3f ns at late derate %.2f (limit %.1f), clk_main skew %.3f ns derated with common path removed (limit %.1f), nominal spread %.3f ns, fe_clk %+.3f, ctl_clk %+.3f ns from the mean %.3f ns (tolerance %.3f), %d sinks" \
              $corner $latest $insertion_derate $insertion_limit $derated_skew $skew_limit $skew \
              [expr {[info exists offset(fe_clk)] ? $offset(fe_clk) : 0}] \
              [expr {[info exists offset(ctl_clk)] ? $offset(ctl_clk) : 0}] $mean $tolerance [llength $sinks]]
if {$faults ne ""} {
  puts "CLOCK INSERTION FAIL: [join $faults {; }] ($figure)"
} else {
  puts "CLOCK INSERTION PASS: $figure"
}
