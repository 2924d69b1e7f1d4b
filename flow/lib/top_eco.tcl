# ECO procs of the top: extracted parasitics, changed cells, locked legalization and reroute

# Extracted parasitics, the same rules at every corner. extract_parasitics alone annotates no
# corner of the timer: the first ECO repaired on pin loads without wires (+42.4 ps of setup at
# SS, where the same database read -66.9 ps from its SPEF). The parasitics therefore go through
# a SPEF, read at each corner as the finish stage reads its own. A net named as an instance (the
# trunk buffers drive nets of their own names) reads in SPEF as a pin of that instance, so such
# nets are renamed first, as in the finish stage.
proc eco_extract {spef} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef
  foreach role $::flow_roles {
    read_spef -corner $role $spef
  }
}

# Masters by instance name, to compare against after the repairs
proc eco_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# New and resized cells
proc eco_changed {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize with every unchanged cell locked, so that only new and resized cells move
proc eco_legalize {before} {
  set changed {}
  foreach inst [eco_changed $before] {
    dict set changed [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Slew and capacitance with a margin, scan_en released as in the flow's own repair
proc eco_repair_design {slew_margin cap_margin} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports scan_en]
}

# Every net's wires are destroyed and the detailed router routes the whole design again from
# its guides, which the incremental global route has brought up to date. Routing only the
# changed nets on the routed database went from 21,198 markers at 10% of the router's first
# pass to 1,705,551 at 40%, and was stopped (runs/top_route.rst).
proc eco_reroute {report} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1
  return [detailed_route_num_drvs]
}

# Scan inputs whose hold rests on a wide clock skew. Such a path's slack depends on two clock
# branches and its own data wire, and each full route of the design has moved it by up to 25 ps
# (runs/fifth_pass.rst: three bank-register scan inputs launched from sequencer registers). Each
# scan input under slack_max of hold, whose capture clock comes skew_min or more after its launch
# clock (with the hold uncertainty and less the pessimism removal), and whose setup has setup_min
# to spare, gets one buffer of buffer_cell ahead of it. The
# caller legalizes and routes. Returns the number of buffers.
proc eco_skewed_scan_hold {slack_max skew_min setup_min buffer_cell max_count} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $slack_max -sort_by_slack] {
    set pin [$path_end pin]
    # The timer's skew is launch less capture, uncertainty and pessimism removal included
    set skew [expr {-[sta::time_sta_ui [$path_end clk_skew]]}]
    if {[get_property $pin lib_pin_name] eq "SI" && $skew >= $skew_min} {
      lappend pins [list $pin [sta::time_sta_ui [$path_end slack]] $skew]
    }
  }
  set count 0
  foreach entry [lrange $pins 0 [expr {$max_count - 1}]] {
    lassign $entry pin slack skew
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup ne "INF" && $setup < $setup_min} continue
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -load_pins $pin -buffer_cell $buffer_cell -buffer_name eco_scan_hold_$count \
      -net_name eco_scan_hold_net_$count
    puts [format "eco scan hold: %s hold %.1f ps, clock skew %.1f ps, setup %.1f ps" $name $slack $skew $setup]
    incr count
  }
  return $count
}
