# Shared OpenROAD setup for every level and stage
source flow/lib/kit.tcl

set ::threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set_thread_count $::threads
suppress_message STA 1212

# The kit's fast RVT SIMPLE library is a later release than the others, and its arcs differ
# from the slow one's on the XOR and half-adder cells. We keep it and silence the notice.
suppress_message STA 1111

# Cell LEFs, for a design that is not yet in a database
proc flow_read_lefs {} {
  read_lef $::kit_tech_lef
  foreach lef $::kit_cell_lefs {
    read_lef $lef
  }
}

# Liberty by corner: slow (SS) for setup, fast (FF) for hold, or one corner alone for views
proc flow_read_liberty {{roles {slow fast}}} {
  set ::flow_roles $roles
  define_corners {*}$roles
  foreach role $roles {
    foreach lib [kit_liberty $::kit_corner($role)] {
      read_liberty -corner $role $lib
    }
  }
}

# Parasitics estimate; clock wires take M5, whose resistance is less than half the platform default
proc flow_set_rc {} {
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Read constraints and stop on a name that matches nothing
proc flow_read_sdc {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error $message
  }
  set misses [regexp -all -line {^\[WARNING STA-\d+\].* not found} $output]
  if {$misses} {
    error "$sdc: $misses names match nothing"
  }
}

# Open a stage's database with the Liberty, the constraints and the wire RC
proc flow_open {level stage sdc {roles {slow fast}}} {
  read_db build/$level/$stage.odb
  flow_read_liberty $roles
  set_dont_use $::kit_dont_use
  flow_read_sdc $sdc
  flow_set_rc
}

# Placement gate: unconstrained endpoints, illegal or unplaced cells and macros,
# and supply pins off the grid stop the flow
proc flow_check_placement {} {
  set failures {}
  if {![check_setup -verbose]} {
    lappend failures "timing setup (unconstrained endpoints, unclocked registers or loops)"
  }
  if {[catch {check_placement -verbose} illegal] || ($illegal ne "" && $illegal > 0)} {
    lappend failures "placement: $illegal"
  }

  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
          || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] unplaced or outside the die"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {[catch {check_power_grid -net [$net getName]} message]} {
        lappend failures "grid of [$net getName]: $message"
      }
    }
  }

  foreach failure [lrange $failures 0 19] {
    puts "placement gate: $failure"
  }
  if {[llength $failures]} {
    error "placement gate: [llength $failures] failures"
  }
}

# Electrical repair. Repair skips nets under case analysis, so scan_en is released for it,
# since shift needs its tree too.
proc flow_repair_design {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# Timing repair in both modes. Hold in scan shift comes first, since its ports have no
# minimum delay and its repair does not see the functional setup paths. Setup repair then keeps
# those buffers, and functional hold follows. In the functional mode the constraints take
# port_margin off every minimum input delay (flow_port_hold_margin), since the flow times both
# corners against one reference register, which at FF can sit later than the one that FF alone
# would pick.
proc flow_repair_timing {func_sdc shift_sdc setup_margin hold_margin port_margin max_utilization} {
  flow_read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

  set ::flow_port_hold_margin $port_margin
  flow_read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

  unset ::flow_port_hold_margin
  flow_read_sdc $func_sdc
  set_propagated_clock [all_clocks]
}

# Clock latency and skew, one corner at a time
proc flow_clock_report {level stage} {
  set report build/$level/reports/$stage.clock.rpt
  file mkdir [file dirname $report]
  file delete $report
  foreach role $::flow_roles {
    report_clock_latency -scenes $role >> $report
    report_clock_skew -setup -scenes $role >> $report
  }
}

# A stage's database takes its name only once it is whole, so that a stopped run leaves none
proc flow_save {level stage} {
  write_db build/$level/$stage.odb.part
  file rename -force build/$level/$stage.odb.part build/$level/$stage.odb
}

# Standard cell area and its share of the core, taps included and fill left out
proc flow_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  return [list [expr {$area / $dbu / $dbu}] [expr {100.0 * $area / $core_area}]]
}

# SLVT cells among all standard cells, taps and fill aside
proc flow_slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $total]
}

# Stage summary: slack at each corner, cell count, SLVT share and utilization
proc flow_report {level stage} {
  set report build/$level/reports/$stage.rpt
  file mkdir [file dirname $report]
  set channel [open $report w]
  foreach role $::flow_roles {
    puts $channel [format "%-6s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $role \
      [sta::worst_slack -corner $role -max] [sta::total_negative_slack -corner $role -max] \
      [sta::worst_slack -corner $role -min]]
  }
  lassign [flow_slvt_share] slvt total
  lassign [flow_utilization] area percent
  puts $channel [format "cells %d  slvt %d (%.1f%%)  cell area %.1f um2  utilization %.1f%%" \
    $total $slvt [expr {100.0 * $slvt / max($total, 1)}] $area $percent]
  close $channel
  puts [exec cat $report]
}
