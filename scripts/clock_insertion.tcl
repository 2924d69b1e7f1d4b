# Clock insertion and skew on the flat design, sourced by scripts/flat_timing.tcl once the corner's parasitics and the functional constraints are read
set insertion_limit 595.0
set skew_limit 100.0

# SS is judged on late arrivals and FF on early ones
set side [expr {$corner eq "slow" ? "max" : "min"}]
set timing [expr {$corner eq "slow" ? "late" : "early"}]

# Rising arrival of a clock at a pin in ps, or an empty string when it has none
proc clock_arrival {pin clock side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> name kind] || $name ne $clock} continue
    if {$kind ne "prop"} {
      fail "$clock is ideal at [get_full_name $pin]"
    }
    set time [sta::time_sta_ui [$path arrival]]
    set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
  }
  $paths finish
  return $found
}

# Spread of the clock's arrival over its registers, counted from the clock pin
proc clock_spread {clock side} {
  # Arrivals are read from the graph, so bring them up to date first
  sta::worst_slack -$side
  set port [sta::get_port_pin [get_ports $clock]]
  set origin [clock_arrival $port $clock $side]
  if {$origin eq ""} {
    fail "$clock has no arrival at its port"
  }
  set sinks [all_registers -clock $clock -clock_pins]
  if {![llength $sinks]} {
    fail "$clock reaches no register"
  }
  set latest -1e30
  set earliest 1e30
  set unclocked {}
  set in_tiles 0
  foreach pin $sinks {
    set time [clock_arrival $pin $clock $side]
    set name [get_full_name $pin]
    if {$time eq ""} {
      lappend unclocked $name
      continue
    }
    set time [expr {$time - $origin}]
    if {[string match u_tile* $name]} {
      incr in_tiles
    }
    if {$time > $latest} {
      set latest $time
      set latest_pin $name
    }
    if {$time < $earliest} {
      set earliest $time
      set earliest_pin $name
    }
  }
  if {[llength $unclocked]} {
    fail "no rising $clock arrival at [llength $unclocked] register clock pins, such as [lindex $unclocked 0]"
  }
  return [list $latest $latest_pin $earliest $earliest_pin [expr {$latest - $earliest}] [llength $sinks] $in_tiles]
}

proc report_spread {label figures} {
  lassign $figures latest latest_pin earliest earliest_pin skew count in_tiles
  puts [format "clock_insertion: %s insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps, %d registers (%d in the tiles)" \
    $label $latest $latest_pin $earliest $earliest_pin $skew $count $in_tiles]
}

# Derate as the constraints set it, then without it
set judged [clock_spread clk $side]
report_spread "$corner $timing clk, derate as in the SDC," $judged
report_spread "$corner $timing ring_clk, derate as in the SDC, no limit," [clock_spread ring_clk $side]
unset_timing_derate
report_spread "$corner $timing clk, no derate," [clock_spread clk $side]
report_spread "$corner $timing ring_clk, no derate, no limit," [clock_spread ring_clk $side]

# Verdict with the derate on
lassign $judged insertion - - - skew
if {$insertion > $insertion_limit} {
  lappend problems [format "insertion %.1f ps over %.0f" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend problems [format "skew %.1f ps over %.0f" $skew $skew_limit]
}
verdict [format "%s %s clk insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), judged with the SDC's derate, parasitics %s" \
  $corner $timing $insertion $insertion_limit $skew $skew_limit $parasitics]
