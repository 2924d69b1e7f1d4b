# leveret_epc hold ECO, first session: hold read on the extracted parasitics of the second ECO's
# route, at SS, TT and FF and in both modes, as sign-off reads it. Each endpoint under target gets
# one or more buffers ahead of it, which eco_hold_apply.tcl inserts and routes on its own. The
# second ECO's repair timed the nets that it split on their old parasitics: the sixth top build
# left u_bank3.write_data_q[46] SI at -15.6 ps of hold at FF, on a net that its estimate read at
# +24.3 ps (runs/sixth_pass.rst). This session extracts, so its database is not saved.
source flow/leveret_epc/setup.tcl
source flow/lib/top_eco.tcl
source flow/lib/top_eco_hold.tcl

set ::clock_tree_built 1
read_db build/$level/6_eco.odb
flow_read_liberty {slow typical fast}
top_read_macro_liberty
set_dont_use $::kit_dont_use
flow_read_sdc $sdc
flow_set_rc
set_propagated_clock [all_clocks]
set reports build/$level/reports

eco_extract build/$level/6_hold.before.spef
flow_report $level 6_hold.before

# Targets in ps. A BUFx2_ASAP7_75t_R with a short net adds 13 to 15 ps at FF and 25 to 30 ps at
# SS (the kit's Liberty, 5 to 20 ps input slew, 1.4 fF), so each buffer is counted at 12 ps of
# hold and 35 ps of setup. An endpoint takes buffers only while its setup keeps setup_min in both
# modes; the vt stage after this one mends what is left under its own target of 3 ps.
set hold_target 8
set hold_step 12
set setup_cost 35
set setup_min 60
set max_buffers 3
set modes [list func $sdc shift $shift_sdc]

set endpoints [eco_hold_endpoints $modes $hold_target]
set channel [open build/$level/6_hold.pins.tsv w]
set skipped 0
set report [open $reports/6_hold.pins.rpt w]
puts $report "Hold endpoints under $hold_target ps at SS, TT or FF in func or shift, on the second ECO's route"
dict for {key hold} $endpoints {
  set count [expr {min($max_buffers, int(ceil(($hold_target - $hold) / double($hold_step))))}]
  if {[string index $key 0] eq ":"} {
    puts $report [format "%-70s hold %6.1f ps  skipped: an output port" $key $hold]
    incr skipped
    continue
  }
  set setup [eco_setup_slack $modes $key]
  if {$setup < $setup_min + $count * $setup_cost} {
    puts $report [format "%-70s hold %6.1f ps  setup %6.1f ps  skipped: setup too short for %d buffers" \
      $key $hold $setup $count]
    incr skipped
    continue
  }
  puts $channel [join [list $key $count] "\t"]
  puts $report [format "%-70s hold %6.1f ps  setup %6.1f ps  %d buffers" $key $hold $setup $count]
}
close $channel
close $report
puts "eco hold: [dict size $endpoints] endpoints under $hold_target ps, $skipped skipped"
puts [exec cat $reports/6_hold.pins.rpt]
