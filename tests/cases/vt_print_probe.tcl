# Worst setup slack of the flavour swaps, on 6_hold.odb with the stage's own SPEF
# Run from a folder whose build/ holds links to those files, the kit Liberty and the tile views,
# with THREADS=3 and STEPS naming what follows the opening (reread, pass, worst, paths, update,
# full, swaps). TRACE=1 reads the worst slack after every master change.
source flow/leveret_epc/setup.tcl
source flow/lib/top_eco.tcl
source flow/lib/vt_swap.tcl

set steps [expr {[info exists ::env(STEPS)] ? $::env(STEPS) : "reread pass full"}]

# Every master change, kept or undone
rename vt_swap vt_swap_once
proc vt_swap {inst_name master_name} {
  puts "probe swap: $inst_name [vt_master $inst_name] -> $master_name"
  vt_swap_once $inst_name $master_name
  if {[info exists ::env(TRACE)] && $::env(TRACE)} {
    probe_worst "after swap"
  }
}

# The endpoint behind sta::worst_slack, with its own slack and its worst path
proc probe_worst {label} {
  set worst [sta::worst_slack -max]
  set pin [[sta::worst_slack_vertex max] pin]
  puts [format "probe %s: worst_slack %.1f at %s, pin slack_max %s" $label $worst \
    [get_full_name $pin] [get_property $pin slack_max]]
  foreach role $::flow_roles {
    set path_end [lindex [find_timing_paths -path_delay max -to $pin -corner $role] 0]
    puts [format "probe %s: %s at %s arrival %.1f required %.1f slack %.1f, corner worst_slack %.1f" \
      $label [get_full_name $pin] $role [sta::time_sta_ui [$path_end data_arrival_time]] \
      [sta::time_sta_ui [$path_end data_required_time]] [sta::time_sta_ui [$path_end slack]] \
      [sta::worst_slack -corner $role -max]]
  }
  return $pin
}

proc probe_refs {label} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "probe $label: reference $key"
  }
  array unset ::clock_arrival::chosen
}

proc probe_report {label} {
  set line "probe $label [clock format [clock seconds] -format %T]: setup all [format %.1f [sta::worst_slack -max]]"
  foreach role $::flow_roles {
    append line [format "  %s %.1f" $role [sta::worst_slack -corner $role -max]]
  }
  append line [format "  hold all %.1f" [sta::worst_slack -min]]
  puts $line
  report_checks -path_delay max -format full_clock_expanded -fields {input_pin} -digits 1
}

# Stage opening as in flow/leveret_epc/eco_vt.tcl, with the stage's SPEF in place of extraction
set ::clock_tree_built 1
read_db build/$level/6_hold.odb
flow_read_liberty {slow typical fast}
top_read_macro_liberty
set_dont_use $::kit_dont_use
flow_read_sdc $sdc
probe_refs "first read"
flow_set_rc
set_propagated_clock [all_clocks]
eco_read_spef build/$level/7_vt.before.spef
probe_report "before"

foreach step $steps {
  switch $step {
    reread {
      flow_read_sdc $sdc
      probe_refs "func read again"
      set_propagated_clock [all_clocks]
      probe_report "func read again"
    }
    pass {
      vt_pass func 3 3 3 10 4
      probe_report "func pass"
    }
    worst {
      set pin [probe_worst "worst"]
      report_checks -path_delay max -to $pin -format full_clock_expanded -fields {input_pin} -digits 1
    }
    paths {
      set line "probe worst paths:"
      foreach role $::flow_roles {
        set path_end [lindex [find_timing_paths -path_delay max -corner $role -sort_by_slack] 0]
        append line [format "  %s %.1f at %s" $role [sta::time_sta_ui [$path_end slack]] \
          [get_full_name [$path_end pin]]]
      }
      puts $line
    }
    update {
      sta::find_timing_cmd 1
      probe_report "full update alone"
    }
    full {
      sta::delays_invalid
      sta::arrivals_invalid
      sta::find_timing_cmd 1
      probe_report "full update"
    }
    swaps {
      puts "probe: [vt_apply_swaps build/$level/7_vt.swaps.tsv] swaps applied"
      probe_report "swaps"
    }
  }
}
