# ============================================================================
# check_views.tcl : boundary arcs of a level, netlist or Liberty view
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts "VIEWS cannot run: $message"
  exit 1
}

set side   [setting VIEWS_SIDE netlist]
set level  [setting VIEWS_LEVEL npd_corr]
set mode   [setting VIEWS_MODE func]
set corner [setting VIEWS_CORNER slow]
set dir    [setting VIEWS_DIR build/handoff]
set arcs   [setting VIEWS_ARCS]
set ports  [setting VIEWS_PORTS]
set load   [setting VIEWS_LOAD 0.020]

array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
if {![info exists cell_corner($corner)] || $mode ni {func shift} || $side ni {netlist view}} {
  cannot_run "unknown corner, mode or side: $corner $mode $side"
}
if {$arcs eq "" || $ports eq ""} {
  cannot_run "no arcs or ports file named (VIEWS_ARCS, VIEWS_PORTS)"
}

proc require {path} {
  if {![file readable $path] || [file size $path] == 0} {
    cannot_run "missing or empty $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Measurement, the same on both sides
# ----------------------------------------------------------------------------
# Every data input gets a zero input delay and every output a zero output
# delay to one port clock at a time, with no uncertainty, no driving cell
# and the same load on both sides. Setup is the data's late arrival less the
# capture clock's early arrival plus the setup time, hold the clock's late
# arrival plus the hold time less the data's early arrival, both from the
# edge at the clock port. An output's late and early arrival follow. The
# uncertainty is left out on both sides, because the integrator applies it
# once at the view's pins. Arcs are written one a line:
#   arc PORT CLOCK_PORT setup|hold|output|output_min rise|fall VALUE
# and a figure stated against a forwarded clock as
#   figure GROUP CLOCK setup|hold|output|output_min VALUE
proc worst_end {ends side} {
  set worst ""
  foreach path_end $ends {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc measure {clock port_clock data_inputs outputs channel} {
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach side {max min} {
        set path_end [worst_end [find_timing_paths -${transition}_from $port -to [get_clocks $clock] \
                                   -path_delay $side -group_path_count 1] $side]
        if {$path_end eq ""} {
          continue
        }
        set arrival [expr {[$path_end data_arrival_time] * 1e9}]
        set clock_delay [expr {[$path_end target_clk_delay] * 1e9}]
        set margin [expr {[$path_end margin] * 1e9}]
        if {$side eq "max"} {
          puts $channel [format "arc %s %s setup %s %.4f" $name $port_clock $transition \
                           [expr {$arrival - $clock_delay + $margin}]]
        } else {
          puts $channel [format "arc %s %s hold %s %.4f" $name $port_clock $transition \
                           [expr {$clock_delay + $margin - $arrival}]]
        }
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach {side kind} {max output min output_min} {
        set path_end [worst_end [find_timing_paths -from [get_clocks $clock] -${transition}_to $port \
                                   -path_delay $side -group_path_count 1] $side]
        if {$path_end eq ""} {
          continue
        }
        puts $channel [format "arc %s %s %s %s %.4f" $name $port_clock $kind $transition \
                         [expr {[$path_end data_arrival_time] * 1e9}]]
      }
    }
  }
  unset_input_delay -clock [get_clocks $clock] $data_inputs
  unset_output_delay -clock [get_clocks $clock] $outputs
}

# ----------------------------------------------------------------------------
# Netlist side: the hand-off netlists with their extraction and the
# delivered SDC of the mode
# ----------------------------------------------------------------------------
if {$side eq "netlist"} {
  set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
  read_liberty [require [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib]
  foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty [require $kit/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib]
  }
  read_liberty [require $dir/pll_122m88/pll_122m88_$corner.lib]

  # The top is linked flat, with each partition's own netlist and extraction
  if {$level eq "npd_top"} {
    read_verilog [require $dir/npd_corr/npd_corr.v]
  }
  read_verilog [require $dir/$level/$level.v]
  if {![link_design $level]} {
    cannot_run "$level does not link"
  }
  set partitions {}
  if {$level eq "npd_top"} {
    set partitions [get_cells -quiet -filter "ref_name == npd_corr" *]
    if {[llength $partitions] != 4} {
      cannot_run "the top holds [llength $partitions] partitions, not 4"
    }
  }

  # Only the SDC's port delays and drivers are left out
  rename set_input_delay sdc_set_input_delay
  rename set_output_delay sdc_set_output_delay
  proc set_input_delay {args} {}
  proc set_output_delay {args} {}
  proc set_driving_cell {args} {}
  read_sdc [require [setting VIEWS_SDC $dir/$level/${level}_${mode}_$corner.sdc]]
  rename set_input_delay {}
  rename set_output_delay {}
  rename sdc_set_input_delay set_input_delay
  rename sdc_set_output_delay set_output_delay

  read_spef [require $dir/$level/${level}_$corner.spef]
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] [require $dir/npd_corr/npd_corr_$corner.spef]
  }
  set_clock_uncertainty 0 [all_clocks]
  set_load $load [all_outputs]

  # Clocks that enter at an input port can be related to a view pin. One
  # that starts inside the level can not, and its port paths are listed.
  set clock_ports {}
  set port_clocks {}
  set inner_clocks {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    foreach source $sources {
      lappend clock_ports [get_full_name $source]
    }
    set source_ports [get_ports -quiet [lmap source $sources {get_full_name $source}]]
    if {[llength $sources] == 1 && [llength $source_ports] == 1 \
          && [get_property $source_ports direction] eq "input"} {
      lappend port_clocks [list [get_name $clock] [get_full_name $source_ports] [get_property $clock period]]
    } elseif {![get_property $clock is_generated]} {
      lappend inner_clocks [get_name $clock]
    }
  }
  if {[llength $port_clocks] == 0} {
    cannot_run "no clock of $level enters at an input port in $mode"
  }

  set port_file [open $ports w]
  foreach port [get_ports *] {
    puts $port_file "port [get_full_name $port] [get_property $port direction]"
  }
  foreach entry $port_clocks {
    puts $port_file "clock [join $entry]"
  }
  foreach port $clock_ports {
    puts $port_file "skip $port"
  }
  close $port_file

  set data_inputs [get_ports -quiet [lmap port [all_inputs] {
    expr {[get_full_name $port] in $clock_ports ? [continue] : [get_full_name $port]}}]]
  set outputs [get_ports -quiet [lmap port [all_outputs] {
    expr {[get_full_name $port] in $clock_ports ? [continue] : [get_full_name $port]}}]]

  set channel [open $arcs.partial w]
  foreach entry $port_clocks {
    lassign $entry clock port period
    measure $clock $port $data_inputs $outputs $channel
  }

  # Ports of clocks from inside the level, against the forwarded clock
  # that the delivered SDC states for their group. A port that no group
  # covers keeps its inner clock, which no view arc or figure can match.
  set stated {}
  if {[info exists ::forwarded_timing]} {
    set stated $::forwarded_timing
  }
  foreach clock $inner_clocks {
    set references {}
    foreach entry $stated {
      set name [lindex $entry 1]
      if {[get_clocks -quiet $name] eq ""} {
        cannot_run "the delivered SDC states figures against $name, which is no clock"
      }
      set source [lindex [get_property [get_clocks $name] sources] 0]
      dict set references $name [list [get_property $source arrival_max_rise] \
                                   [get_property $source arrival_min_rise]]
    }
    set inner_file [open $arcs.inner w]
    measure $clock $clock $data_inputs $outputs $inner_file
    close $inner_file
    set inner_file [open $arcs.inner]
    foreach line [split [read $inner_file] "\n"] {
      if {[lindex $line 0] ne "arc"} {
        continue
      }
      lassign $line - port - kind transition value
      regsub {\[\d+\]$} $port {} group
      set reference $clock
      foreach entry $stated {
        if {[lindex $entry 0] eq $group} {
          set reference [lindex $entry 1]
        }
      }
      if {$reference ne $clock} {
        lassign [dict get $references $reference] late early
        switch $kind {
          setup      { set value [expr {$value + $late}] }
          hold       { set value [expr {$value - $early}] }
          output     { set value [expr {$value - $early}] }
          output_min { set value [expr {$value - $late}] }
        }
      }
      puts $channel [format "arc %s %s %s %s %.4f" $port $reference $kind $transition $value]
    }
    close $inner_file
    file delete $arcs.inner
  }
  close $channel
  file rename -force $arcs.partial $arcs
  puts "VIEWS netlist side $level $mode $corner: [llength $port_clocks] port clocks, inner clocks: $inner_clocks"
  exit 0
}

# ----------------------------------------------------------------------------
# View side: the Liberty view in a wrapper of its own
# ----------------------------------------------------------------------------
set view [require [setting VIEWS_LIB]]
read_liberty $view
if {[get_lib_cells -quiet */$level] eq ""} {
  cannot_run "$view holds no cell $level"
}

# Wrapper with the netlist's ports, buses whole
set port_list {}
set port_clocks {}
set skipped {}
set channel [open [require $ports]]
foreach line [split [read $channel] "\n"] {
  switch -- [lindex $line 0] {
    port  { lappend port_list [lrange $line 1 2] }
    clock { lappend port_clocks [lrange $line 1 3] }
    skip  { lappend skipped [lindex $line 1] }
  }
}
close $channel

set buses [dict create]
foreach entry $port_list {
  lassign $entry name direction
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    if {[dict exists $buses $base]} {
      lassign [dict get $buses $base] direction low high
      dict set buses $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
    } else {
      dict set buses $base [list $direction $index $index]
    }
  } else {
    dict set buses $name [list $direction "" ""]
  }
}
set declarations {}
set connections {}
dict for {name entry} $buses {
  lassign $entry direction low high
  set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set wrapper [file rootname $arcs].wrapper.v
set file [open $wrapper w]
puts $file "module view_wrapper ([join [dict keys $buses] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $level u_view (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file

read_verilog $wrapper
if {![link_design view_wrapper]} {
  cannot_run "the wrapper of $view does not link"
}
set clock_ports $skipped
foreach entry $port_clocks {
  lassign $entry clock port period
  create_clock -name $clock -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]
set_load $load [all_outputs]

# The delivered SDC's derates, as the integrator applies them to the view,
# and its figures against the forwarded clocks
set channel [open [require [setting VIEWS_SDC $dir/$level/${level}_${mode}_$corner.sdc]]]
set text [read $channel]
close $channel
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    eval $line
  }
}
set stated {}
if {[regexp {\nset forwarded_timing \{\n(.*?)\n\}} $text -> block]} {
  set stated $block
}

set data_inputs [get_ports -quiet [lmap port [all_inputs] {
  expr {[get_full_name $port] in $clock_ports ? [continue] : [get_full_name $port]}}]]
set outputs [get_ports -quiet [lmap port [all_outputs] {
  expr {[get_full_name $port] in $clock_ports ? [continue] : [get_full_name $port]}}]]

set channel [open $arcs.partial w]
foreach entry $port_clocks {
  lassign $entry clock port period
  measure $clock $port $data_inputs $outputs $channel
}

# Figures that the delivered SDC states against the forwarded clocks
set figures 0
foreach entry $stated {
  lassign $entry group clock direction late early
  set kinds [expr {$direction eq "input" ? {setup hold} : {output output_min}}]
  foreach kind $kinds value [list $late $early] {
    if {$value ne "-"} {
      puts $channel "figure $group $clock $kind $value"
    }
  }
  incr figures
}
close $channel
file rename -force $arcs.partial $arcs
puts "VIEWS view side [file tail $view]: [llength $port_clocks] port clocks"
