# Hold ECO procs of the top: endpoints under a hold target and their setup slack.
# Kept apart from top_eco.tcl, whose content the earlier ECO stages count among their inputs.

# Hold endpoints under target at any corner of the session, in each mode of the list (pairs of
# a name and its constraints), as a dict from the pin's database name to its worst hold slack.
# Each path end is read at once, since the timer drops it at its next query.
proc eco_hold_endpoints {modes target} {
  set pins [dict create]
  foreach {mode mode_sdc} $modes {
    flow_read_sdc $mode_sdc
    set_propagated_clock [all_clocks]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $target -sort_by_slack] {
      set pin [$path_end pin]
      set slack [sta::time_sta_ui [$path_end slack]]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        set key ":[get_full_name $pin]"
      } else {
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      if {![dict exists $pins $key] || $slack < [dict get $pins $key]} {
        dict set pins $key $slack
      }
    }
  }
  return $pins
}

# Worst setup slack of a pin over the modes of the list, at every corner of the session
proc eco_setup_slack {modes key} {
  set worst 1e30
  foreach {mode mode_sdc} $modes {
    flow_read_sdc $mode_sdc
    set_propagated_clock [all_clocks]
    set slack [get_property [get_pins $key] slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
