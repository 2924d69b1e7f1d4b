# Threshold-voltage swaps on a routed database. The kit's R, L and SL cells of one function and
# size share their outline and pins, so a swap moves no cell and no wire: the routed database
# stays routed and its extracted parasitics stay valid. A slower flavour lengthens a hold path,
# a faster one shortens a setup path or sharpens a slow edge. Every swap is checked against the
# other side of the timing at the swapped cell's outputs, and undone if that falls below its floor.
# Slacks and slews are in the Liberty's unit, ps.

# Flavours from slowest to fastest
set ::vt_order {R L SL}
set ::vt_log {}
# Swaps in order, as instance, old master and new master
set ::vt_swaps {}
# Swaps stop at this count, and the stage says so: more would mean that the routed database is
# far from closed, which a swap of flavours is not meant to mend
set ::vt_max_swaps 400
set ::vt_capped 0

proc vt_split {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# The master one flavour slower (step -1) or faster (step 1), or "" at the end of the range or
# where the flow bars it
proc vt_next {master step} {
  set split [vt_split $master]
  if {$split eq ""} {
    return ""
  }
  lassign $split base flavour
  set index [expr {[lsearch -exact $::vt_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex $::vt_order $index]
  foreach pattern $::kit_dont_use {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc vt_master {inst_name} {
  return [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
}

proc vt_swap {inst_name master_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "vt swap: $inst_name to $master_name failed"
  }
}

# Names: instances and pins go by their database names, in which the timer's brackets are
# escaped, so that the database and the timer find the same object. A port is ":" and its name.
proc vt_pin_key {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ":[get_full_name $pin]"
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc vt_find_pin {key} {
  if {[string index $key 0] eq ":"} {
    return [get_ports [string range $key 1 end]]
  }
  return [get_pins $key]
}

# Output pins of an instance that drive a signal net, or none for a clock tree cell
proc vt_outputs {inst_name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
      return {}
    }
    lappend pins $pin
  }
  return $pins
}

# Worst setup (max) or hold (min) slack over the given pins, every corner of the session
proc vt_pin_slack {pins min_max} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_$min_max]
    if {$slack eq "" || $slack eq "INF"} continue
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Pins on the instance's output nets whose slew is over the Liberty's limit (the kit's default
# max_transition, 320 ps, which sign-off also applies), at the worst corner of the session
set ::vt_slew_limit 320
proc vt_slew_over {outputs} {
  set count 0
  foreach pin $outputs {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $::vt_slew_limit} {
        incr count
      }
    }
  }
  return $count
}

# Try one flavour step on an instance. The swap stays if the instance's outputs keep at least
# floor of slack on the other side (max after a slower step, min after a faster one), or no
# less than before where they had less already, and puts no more pins of its output nets over
# the slew limit.
proc vt_try {inst_name step floor why} {
  if {[llength $::vt_log] >= $::vt_max_swaps} {
    set ::vt_capped 1
    return 0
  }
  set outputs [vt_outputs $inst_name]
  if {![llength $outputs]} {
    return 0
  }
  set old [vt_master $inst_name]
  set new [vt_next $old $step]
  if {$new eq ""} {
    return 0
  }
  set guard [expr {$step < 0 ? "max" : "min"}]
  set before [vt_pin_slack $outputs $guard]
  set drv_before [vt_slew_over $outputs]
  vt_swap $inst_name $new
  set after [vt_pin_slack $outputs $guard]
  if {($after < $floor && $after < $before) || [vt_slew_over $outputs] > $drv_before} {
    vt_swap $inst_name $old
    return 0
  }
  lappend ::vt_swaps [list $inst_name $old $new]
  lappend ::vt_log [format "%-8s %-60s %-28s -> %-28s %s slack at outputs %.1f -> %.1f ps" \
    $why $inst_name $old $new $guard $before $after]
  return 1
}

# Instances that drive the data path of a path end, nearest the endpoint first
proc vt_path_instances {path_end} {
  set names {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set name [[$iterm getInst] getName]
    if {$name ni $names} {
      lappend names $name
    }
  }
  return $names
}

# Paths under target, one per endpoint, at every corner of the session, as pairs of the endpoint
# pin's name and its data path's instances. The timer owns its path ends and drops them at its
# next query, so each is read at once.
proc vt_paths {min_max target} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
    lappend paths [list [vt_pin_key [$path_end pin]] [vt_path_instances $path_end]]
  }
  return $paths
}

# Hold (min) or setup (max) paths under target: cells on each path are stepped slower for hold
# or faster for setup, nearest the endpoint first, until the endpoint reaches target. Rounds
# repeat while they still change a cell.
proc vt_fix_paths {min_max target floor rounds} {
  set step [expr {$min_max eq "min" ? -1 : 1}]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach path [vt_paths $min_max $target] {
      if {$::vt_capped} break
      lassign $path endpoint names
      if {[vt_pin_slack [vt_find_pin $endpoint] $min_max] >= $target} continue
      foreach name $names {
        if {[vt_try $name $step $floor $min_max]} {
          incr changed
          if {[vt_pin_slack [vt_find_pin $endpoint] $min_max] >= $target} break
        }
      }
    }
    incr swaps $changed
    if {!$changed} break
  }
  return $swaps
}

# Pins over their slew limit, from the checker's own report. A line that the parser does not
# read stops the stage, as does a count that differs from the checker's.
proc vt_slew_violators {} {
  set text [sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end]
  set pins {}
  set in_table 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^max slew} $line]} continue
    if {[regexp {^Pin\s+Limit\s+Slew\s+Slack} $line] || [regexp {^\s*Pin\s} $line]} continue
    if {[regexp {^(\S+)\s+(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      lappend pins $name
      continue
    }
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      lappend pins $name
      continue
    }
    error "vt slew: unparsed report line: $line"
  }
  set count [sta::max_slew_violation_count]
  if {[llength $pins] != $count} {
    error "vt slew: [llength $pins] pins read from the report, the checker counts $count"
  }
  return [lsort -unique $pins]
}

# Drivers of pins over the slew limit are stepped faster while their outputs keep floor of hold
proc vt_fix_slew {floor rounds} {
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach name [vt_slew_violators] {
      if {$::vt_capped} break
      set pin [get_pins $name]
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      if {[llength $pin] != 1} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      incr changed [vt_try [[$iterm getInst] getName] 1 $floor slew]
    }
    incr swaps $changed
    if {!$changed} break
  }
  return $swaps
}

# One mode's pass: slew first, since a faster driver also shortens hold, then hold, then setup
proc vt_pass {mode hold_target setup_target hold_floor setup_floor rounds} {
  set slew [vt_fix_slew $hold_floor $rounds]
  set hold [vt_fix_paths min $hold_target $setup_floor $rounds]
  set setup [vt_fix_paths max $setup_target $hold_floor $rounds]
  puts [format "vt %s: %d slew, %d hold and %d setup swaps; setup %.1f ps, hold %.1f ps, %d slew pins over" \
    $mode $slew $hold $setup [sta::worst_slack -max] \
    [sta::worst_slack -min] [sta::max_slew_violation_count]]
  return [expr {$slew + $hold + $setup}]
}

# The swaps in order, one line each: instance, old master, new master
proc vt_write_swaps {file} {
  set channel [open $file w]
  foreach swap $::vt_swaps {
    puts $channel [join $swap "\t"]
  }
  close $channel
}

# Apply a swap list to the open database. Each instance must still have the old master.
proc vt_apply_swaps {file} {
  set channel [open $file r]
  set count 0
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] inst_name old new
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      close $channel
      error "vt apply: $inst_name is not a $old"
    }
    vt_swap $inst_name $new
    incr count
  }
  close $channel
  return $count
}
