# Clock insertion and skew of clk after the tree: LEVEL names the level, CHECK_DB may point at another database
proc fail {message} {
  puts "clock_insertion: FAIL $message"
  exit 1
}

set insertion_limit 595.0
set skew_limit 100.0
if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {epc_tile leveret_epc}} {
  fail "LEVEL must be epc_tile or leveret_epc"
}
set level $::env(LEVEL)

# Latest database after the tree, read from a copy
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database ""
  foreach stage {final 4_route 3_cts} {
    if {[file exists build/$level/$stage.odb]} {
      set database build/$level/$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  fail "no database of $level after its clock tree"
}
file mkdir build/checks/clock
set copy build/checks/clock/$level.odb
file copy -force $database $copy

# Tile latency for the flat figures of the top, from the tile's own run
set tile_latency build/checks/clock/epc_tile.latency
if {$level eq "leveret_epc"} {
  if {![file exists $tile_latency]} {
    fail "no tile latency in $tile_latency, run this check on epc_tile first"
  }
  set channel [open $tile_latency]
  set tile [read $channel]
  close $channel
}

# Design, both corners and the functional constraints
if {[catch {
  source flow/lib/setup.tcl
  source flow/$level/setup.tcl
  set_thread_count 3
  read_db $copy
  flow_read_liberty {slow fast}
  if {$level eq "leveret_epc"} {
    top_read_macro_liberty
  }
  # The tile is timed from its clk pin, as in its timing views, because the top's tree drives that pin
  if {$level eq "epc_tile"} {
    set ::views_undriven_clock 1
  }
  set ::clock_tree_built 1
  flow_read_sdc constraints/$level.func.sdc
  flow_set_rc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack -max
} message]} {
  fail "$level: $message"
}
file delete $copy

# Rising arrival at a pin as {early late}, in ps
proc arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

set sinks [all_registers -clock clk -clock_pins]
if {![llength $sinks]} {
  fail "$level: clk reaches no register"
}
set results {}
set tile_pins 0
foreach corner {slow fast} {
  set early_min 1e9
  set late_max -1e9
  set unclocked {}
  foreach pin $sinks {
    set times [arrival $pin $corner]
    if {$times eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lassign $times early late
    set name [get_full_name $pin]

    # A tile clock pin stands for the tile's registers, at the tile's own latency behind it
    if {$level eq "leveret_epc" && [get_property [get_cells -of_objects $pin] ref_name] eq "epc_tile"} {
      lassign [dict get $tile $corner] tile_early tile_late
      set early [expr {$early + $tile_early}]
      set late [expr {$late + $tile_late}]
      set name "$name (tile registers)"
      if {$corner eq "slow"} {
        incr tile_pins
      }
    }
    if {$early < $early_min} {
      set early_min $early
      set early_pin $name
    }
    if {$late > $late_max} {
      set late_max $late
      set late_pin $name
    }
  }
  if {[llength $unclocked]} {
    fail "$level: no rising clk arrival at [llength $unclocked] register clock pins, such as [lindex $unclocked 0]"
  }

  if {$level eq "epc_tile"} {
    dict set latency $corner [list $early_min $late_max]
  }

  set skew [expr {$late_max - $early_min}]
  puts [format "clock_insertion: %s %s insertion max %.1f ps at %s, min %.1f ps at %s, skew %.1f ps" \
    $level $corner $late_max $late_pin $early_min $early_pin $skew]
  dict set results $corner [list $late_max $early_min $skew]
}

if {$level eq "epc_tile" && ![info exists ::env(CHECK_DB)]} {
  set channel [open $tile_latency w]
  puts $channel $latency
  close $channel
}

# Verdict on the worst corner. Skew is the latest late arrival less the earliest early one.
set insertion 0.0
set skew 0.0
dict for {corner figures} $results {
  lassign $figures late_max early_min corner_skew
  set insertion [expr {max($insertion, $late_max)}]
  set skew [expr {max($skew, $corner_skew)}]
}
set scope [expr {$level eq "leveret_epc" ? "flat, $tile_pins tile pins with the tile's latency" : "alone"}]
set figures [format "%s insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), %d register clock pins, %s, from %s, parasitics estimated from placement" \
  $level $insertion $insertion_limit $skew $skew_limit [llength $sinks] $scope $database]
if {$insertion > $insertion_limit || $skew > $skew_limit} {
  fail $figures
}
puts "clock_insertion: PASS $figures"
