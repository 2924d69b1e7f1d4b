# leveret_epc last ECO: threshold-voltage swaps on the routed database of the second ECO
# (flow/lib/vt_swap.tcl). Each full route of the design has moved slack by about 25 ps from
# the estimate of the repair before it (runs/fifth_pass.rst), so what the second ECO's route
# leaves is mended here with cells of the same outline, and no routing changes. Hold is read at
# SS, TT and FF, as sign-off reads it, on the route's own extracted parasitics, in both modes.
source flow/leveret_epc/setup.tcl
source flow/lib/top_eco.tcl
source flow/lib/vt_swap.tcl

set ::clock_tree_built 1
read_db build/$level/6_hold.odb
flow_read_liberty {slow typical fast}
top_read_macro_liberty
set_dont_use $::kit_dont_use
flow_read_sdc $sdc
flow_set_rc
set_propagated_clock [all_clocks]
set reports build/$level/reports

eco_extract build/$level/7_vt.before.spef
flow_report $level 7_vt.before

# Targets and floors in ps: a swap for hold keeps the swapped cell's setup slack at 10 ps or
# more, a swap for setup or slew keeps its hold slack at 3 ps or more
set hold_target 3
set setup_target 3
set hold_floor 3
set setup_floor 10
set rounds 4

# Functional mode, scan shift, then the functional mode again for what the shift swaps moved
set swaps 0
foreach {mode mode_sdc} [list func $sdc shift $shift_sdc func $sdc] {
  flow_read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  incr swaps [vt_pass $mode $hold_target $setup_target $hold_floor $setup_floor $rounds]
  report_check_types -max_slew -max_capacitance -violators > $reports/7_vt.$mode.drv.rpt
  report_checks -path_delay min -group_path_count 5 -format end > $reports/7_vt.$mode.hold.rpt
}

set channel [open $reports/7_vt.swaps.rpt w]
puts $channel "$swaps swaps[expr {$::vt_capped ? ", stopped at the cap of $::vt_max_swaps" : ""}]"
foreach line $::vt_log {
  puts $channel $line
}
close $channel
puts "eco vt: $swaps swaps[expr {$::vt_capped ? ", stopped at the cap of $::vt_max_swaps" : ""}]"
flow_report $level 7_vt

# Extraction drops the detailed router's patches from the database (see the finish stage), so
# this session's database is not saved: the swaps are written out and applied to the second
# ECO's database in a session of their own (flow/leveret_epc/eco_vt_apply.tcl). A first run
# saved it here, and its GDS broke V1 enclosure by M2 52,896 times (runs/sixth_pass.rst).
vt_write_swaps build/$level/7_vt.swaps.tsv
