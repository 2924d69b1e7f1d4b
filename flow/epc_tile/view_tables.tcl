# epc_tile input setup and hold against clk by data and clock slew, one corner per session
source flow/lib/setup.tcl
source flow/epc_tile/setup.tcl

# The model is written in a session of its own (views.tcl). Where the constraints were read with
# the inputs undriven, or read twice, write_timing_model gave clock-to-output arcs 22 to 27 ps above
# the timed paths.
set role $::env(VIEW_ROLE)
set stage $::env(VIEW_STAGE)
set built_tree [expr {$stage ne "2_place"}]
read_db build/$level/$stage.odb
flow_read_liberty [list $role]
set ::views_undriven_clock 1
set ::views_undriven_inputs 1
set ::clock_tree_built $built_tree
flow_read_sdc $sdc
flow_set_rc
if {$built_tree} {
  set_propagated_clock [all_clocks]
}
if {[file exists build/$level/${stage}_$role.spef]} {
  read_spef build/$level/${stage}_$role.spef
} else {
  estimate_parasitics -placement
}

# Arcs count from an ideal edge at each input, without uncertainty but with the constraints'
# derate, which write_timing_model leaves out. scan_en is held by case analysis and has none.
set period [get_property [get_clocks clk] period]
set_clock_uncertainty 0 [get_clocks clk]
set inputs {}
foreach port [get_ports * -filter "direction == input"] {
  if {[get_name $port] ni {clk scan_en}} {
    lappend inputs $port
    set_input_delay 0 -clock clk $port
  }
}

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Setup is the period less the setup slack, hold the negated hold slack
set data_slews {10 40 80 160 320 640}
set clock_slews {10 40 80}
set arcs build/$level/views/${level}_$role.arcs.tsv
file mkdir [file dirname $arcs]
set channel [open $arcs w]
set count 0
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]
  foreach data_slew $data_slews {
    set_input_transition $data_slew $inputs
    foreach port $inputs {
      foreach edge {rise fall} {
        set setup [worst_slack -path_delay max -${edge}_from $port]
        set hold [worst_slack -path_delay min -${edge}_from $port]
        if {$setup eq "" || $hold eq ""} continue
        puts $channel [format "%s\t%s\t%s\t%s\t%.4f\t%.4f" [get_name $port] $edge $data_slew $clock_slew \
          [expr {$period - $setup}] [expr {-$hold}]]
        incr count
      }
    }
  }
}
close $channel
if {$count == 0} {
  error "view tables: no input reaches a register"
}
puts "view tables: $role, $count points for [llength $inputs] inputs in $arcs"
