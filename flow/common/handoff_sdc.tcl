# ============================================================================
# handoff_sdc.tcl : delivered SDC of one level, mode and corner
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts "HANDOFF SDC FAIL: $message"
  exit 1
}

set level    [setting SDC_LEVEL]
set mode     [setting SDC_MODE]
set corner   [setting SDC_CORNER]
set netlist  [setting SDC_NETLIST]
set spef     [setting SDC_SPEF]
set source   [setting SDC_SOURCE constraints/$level.$mode.sdc]
set out      [setting SDC_OUT]
set libs     [setting SDC_LIBS]

foreach path [concat $libs [list $netlist $spef $source]] {
  if {![file readable $path]} {
    cannot_run "missing $path"
  }
}
if {$out eq ""} {
  cannot_run "no output named (SDC_OUT)"
}

# ----------------------------------------------------------------------------
# Signed-off design at this corner
# ----------------------------------------------------------------------------
foreach lib $libs {
  read_liberty $lib
}

proc load_design {sdc} {
  global netlist level spef
  read_verilog $netlist
  if {![link_design $level]} {
    cannot_run "$level does not link from $netlist"
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $spef
}

# Port slacks, one max and one min figure for each port
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
      }
      foreach path_end $ends {
        dict set slacks "$name $side" [expr {[$path_end slack] * 1e9}]
      }
    }
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Second session: port slacks with the delivered text
# ----------------------------------------------------------------------------
# It runs apart, because sign-off's SDC helper keeps its reference pins
# across a new link and refuses the delivered delays on the same ports.
if {[setting SDC_PHASE] eq "check"} {
  load_design $out.partial
  set delivered_slacks [port_slacks]
  set channel [open $out.slacks]
  set signoff_slacks [read $channel]
  close $channel

  set worst 0.0
  set worst_key ""
  foreach key [dict keys $signoff_slacks] {
    if {![dict exists $delivered_slacks $key]} {
      cannot_run "$key is timed by sign-off's SDC but not by the delivered one"
    }
    set difference [expr {abs([dict get $signoff_slacks $key] - [dict get $delivered_slacks $key])}]
    if {$difference > $worst} {
      set worst $difference
      set worst_key $key
    }
  }
  if {[dict size $delivered_slacks] != [dict size $signoff_slacks]} {
    cannot_run "the delivered SDC times [dict size $delivered_slacks] port sides, sign-off's [dict size $signoff_slacks]"
  }
  set summary [format "%d port sides, largest slack difference %.4f ns %s" \
                 [dict size $signoff_slacks] $worst $worst_key]
  if {$worst > 0.002} {
    cannot_run "port slacks differ from sign-off's SDC: $summary"
  }
  file delete $out.slacks
  file rename -force $out.partial $out
  puts "HANDOFF SDC PASS: [file tail $out]: $summary"
  exit 0
}

load_design $source

# ----------------------------------------------------------------------------
# Mean arrival of each referenced clock
# ----------------------------------------------------------------------------
# Sign-off's SDCs count the port budgets from the mean clock arrival at the
# registers through a helper outside the repository. The delivered copy
# holds the late and early arrival at the helper's reference register
# instead, measured on the signed-off netlist and extraction.
set channel [open $source]
set text [read $channel]
close $channel
set references {}
foreach {line name clock} [regexp -all -inline -line {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
  if {![info exists ::$name]} {
    cannot_run "$source sets $name, which the session does not hold"
  }
  set pin [lindex [set ::$name] [expr {[lsearch [set ::$name] -reference_pin] + 1}]]
  if {[lsearch [set ::$name] -reference_pin] < 0 || $pin eq ""} {
    cannot_run "$name from at_mean_arrival $clock has no reference pin"
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    cannot_run "no arrival at [get_full_name $pin] for $clock"
  }
  dict set references $name [list $clock [format %.3f $late] [format %.3f $early] [get_full_name $pin]]
  puts [format "HANDOFF SDC %s %s %s: %s from %s, late %.3f, early %.3f ns, mean %.3f ns" \
          $level $mode $corner $name $clock $late $early [mean_clock_arrival $clock ""]]
}
if {[dict size $references] == 0} {
  cannot_run "$source refers to no mean arrival"
}

set signoff_slacks [port_slacks]
set channel [open $out.slacks w]
puts $channel $signoff_slacks
close $channel

# ----------------------------------------------------------------------------
# Delivered text
# ----------------------------------------------------------------------------
# A -max delay counts from the reference's late arrival and a -min delay
# from its early one, for inputs and outputs alike, which gives sign-off's
# port slacks again.
set pattern {^(set_(?:input|output)_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\[expr \{[^\}]*\}\]|\S+)\s+(.*)$}
set lines {}
set skip_block 0
set banner_done 0
foreach line [split $text "\n"] {
  if {!$banner_done && [regexp {^# (\S+\.sdc) : } $line]} {
    lappend lines "# [file tail $out] : $level $mode constraints, $corner corner"
    set banner_done 1
    continue
  }
  if {[regexp {^\s*source\s+\S*signoff\S*sdc\.tcl\s*$} $line]} {
    continue
  }
  if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
    set skip_block 1
    continue
  }
  if {$skip_block} {
    if {[regexp {^\}\s*$} $line]} {
      set skip_block 0
    } else {
      lappend lines [string trim $line]
    }
    continue
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
    lassign [dict get $references $name] clock late early pin
    lappend lines "# Mean $clock arrival in ns, late and early, at $pin"
    lappend lines [format "set %-12s %s" ${name}_late $late]
    lappend lines [format "set %-12s %s" ${name}_early $early]
    continue
  }
  if {[regexp $pattern $line -> command name side value rest] && [dict exists $references $name]} {
    set clock [lindex [dict get $references $name] 0]
    if {[regexp {^\[expr \{(.*)\}\]$} $value -> inner]} {
      set value "($inner)"
    }
    set input [string equal $command set_input_delay]
    set arrival [expr {$side eq "max" ? "late" : "early"}]
    if {$input} {
      set delay "\[expr {\$${name}_$arrival + $value}\]"
    } else {
      set delay "\[expr {$value - \$${name}_$arrival}\]"
    }
    lappend lines "$command -clock $clock -$side $delay $rest"
    continue
  }
  foreach name [dict keys $references] {
    if {[regexp "\\\$$name\\M" $line]} {
      cannot_run "$source: a use of \$$name that is not rewritten: $line"
    }
  }
  lappend lines $line
}
# Figures against the forwarded clocks, from the view's session
set figures [setting SDC_FIGURES]
if {$figures ne ""} {
  if {![file readable $figures]} {
    cannot_run "missing $figures"
  }
  set channel [open $figures]
  set block [string trimright [read $channel]]
  close $channel
  if {$block ne ""} {
    while {[lindex $lines end] eq ""} {
      set lines [lrange $lines 0 end-1]
    }
    lappend lines "" \
      "# ----------------------------------------------------------------------------" \
      "# Figures against the forwarded clocks" \
      "# ----------------------------------------------------------------------------" \
      "# Liberty cannot relate a check or a delay to an output clock pin, so the" \
      "# ports of clk_main are given here against fe_clk or ctl_clk, in ns from" \
      "# that clock's edge at its pin. They are flat timing at this corner with" \
      "# the derates above and without uncertainty. An input has its setup and" \
      "# hold, an output its latest and earliest data, each the worst of its bits." \
      "#  ports            clock    kind     setup/max hold/min" \
      "set forwarded_timing \{" $block "\}" ""
  }
}
set delivered [join $lines "\n"]

foreach forbidden {/opt/ at_mean_arrival mean_clock_arrival clock_tree_built {info script} ::env /work/ /var/ /tmp/ build/} {
  if {[string first $forbidden $delivered] >= 0} {
    cannot_run "the delivered text still holds '$forbidden'"
  }
}
set file [open $out.partial w]
puts -nonewline $file $delivered
close $file

set ::env(SDC_PHASE) check
if {[catch {exec sta -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
  exit 1
}
