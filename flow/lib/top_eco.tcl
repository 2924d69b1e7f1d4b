# ECO procs of the top: extracted parasitics, changed cells and nets, locked legalization and route

# Extracted parasitics, the same rules at every corner. extract_parasitics alone annotates no
# corner of the timer: the first ECO repaired on pin loads without wires (+42.4 ps of setup at
# SS, where the same database read -66.9 ps from its SPEF). The parasitics therefore go through
# a SPEF, read at each corner as the finish stage reads its own. A net named as an instance (the
# trunk buffers drive nets of their own names) reads in SPEF as a pin of that instance, so such
# nets are renamed first, as in the finish stage.
proc eco_extract {spef} {
  eco_rename_nets
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef
  foreach role $::flow_roles {
    read_spef -corner $role $spef
  }
}

proc eco_rename_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
}

# The extraction session's SPEF, read in a session that repairs and routes. Extraction drops
# the detailed router's patches, so a session that routes must never extract.
proc eco_read_spef {spef} {
  eco_rename_nets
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

# Each instance's master, place and net on every pin, to find what a repair changed
proc eco_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] $pins]
  }
  return $snapshot
}

# Nets to route again after a repair: every net on an instance that is new, resized or moved,
# or that a removed instance was on, and both nets of a pin that was connected otherwise
proc eco_changed_nets {before} {
  set block [ord::get_db_block]
  set after [eco_snapshot]
  set names {}
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      set old {}
    } else {
      set old [dict get $before $name]
      if {$old eq $entry} continue
    }
    if {[lrange $old 0 2] eq [lrange $entry 0 2]} {
      set pins [dict merge [lindex $old 3] [lindex $entry 3]]
      foreach pin [dict keys $pins] {
        set old_net [expr {[dict exists [lindex $old 3] $pin] ? [dict get [lindex $old 3] $pin] : ""}]
        set new_net [expr {[dict exists [lindex $entry 3] $pin] ? [dict get [lindex $entry 3] $pin] : ""}]
        if {$old_net ne $new_net} {
          dict set names $old_net 1
          dict set names $new_net 1
        }
      }
      continue
    }
    foreach {pin net} [concat [lindex $old 3] [lindex $entry 3]] {
      dict set names $net 1
    }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $entry 3] {
        dict set names $net 1
      }
    }
  }
  set nets {}
  foreach name [lsort [dict keys $names]] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Routes only the nets that a repair changed, on a routed database that no extraction has
# touched in this session. Their wires are destroyed and the router takes their guides from the
# incremental global route; every other wire stays as it was, with the router's patches.
# Returns the number of markers left.
#
# Such a route can stop with DRT-1231 (a pin without access point) on a net that the repair
# did not touch. The release 1.2 run's second ECO stopped so, on a register's SE pin in its
# third pass (runs/tenth_pass.rst). The database ahead of the route is therefore written as
# STAGE.preroute.odb, and on DRT-1231 the session leaves with status 3. The stage's recipe
# (flow/leveret_epc/eco_route.sh) then destroys the wires of that pin's net too and routes
# again in a new session (flow/leveret_epc/eco_route.tcl), since the router's state after
# the error is not known.
proc eco_route_nets {nets report stage} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco route: [llength $nets] nets to route"
  write_db build/$::level/$stage.preroute.odb.part
  file rename -force build/$::level/$stage.preroute.odb.part build/$::level/$stage.preroute.odb
  return [eco_detailed_route $report $stage]
}

proc eco_detailed_route {report stage} {
  if {[catch {detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1} message]} {
    if {$message eq "DRT-1231"} {
      puts "eco route: stopped on DRT-1231, to be routed again from $stage.preroute.odb"
      exit 3
    }
    error $message
  }
  file delete -force build/$::level/$stage.preroute.odb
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
