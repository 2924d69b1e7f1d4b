# Clock latency for the chip's registers that face the stream ports: CORNER=slow|fast sta scripts/port_latency.tcl
set corner $::env(CORNER)
set folder [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
source flow/lib/kit.tcl
suppress_msg 1212
suppress_msg 1111

# The top as sign-off times it: its own netlist and SPEF, the tiles as their Liberty views
set sram_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
foreach lib [concat [kit_liberty $::kit_corner($corner)] [list $sram_lib $folder/epc_tile/epc_tile_$corner.lib]] {
  read_liberty $lib
}
read_verilog $folder/leveret_epc/leveret_epc.v
link_design leveret_epc
read_spef $folder/leveret_epc/leveret_epc_$corner.spef

# Latencies count from the edge at the clk pin, which is undriven as in the views. The flow's own
# SDC is read, because the register that its budgets count from is asked of it below.
set ::views_undriven_clock 1
set ::clock_tree_built 1
read_sdc constraints/leveret_epc.func.sdc
set_propagated_clock [all_clocks]

# The register that the port budgets count from
set mean [mean_clock_arrival clk]
set reference [lindex [array get ::clock_arrival::chosen clk,*] 1]
set early [get_property $reference arrival_min_rise]
set late [get_property $reference arrival_max_rise]
puts [format "latency: %s mean clk arrival %.1f ps; budgets count from %s, %.1f to %.1f ps" \
  $corner $mean [get_full_name $reference] $early $late]

# Worst slack of a port group on one side, with the register behind it
proc worst {ports side direction} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set found {}
  foreach end [find_timing_paths $option [get_ports $ports] -path_delay $side -group_path_count 200] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set pin [expr {$direction eq "input" ? [$end pin] : [[[$end path] start_path] pin]}]
      set found [list $slack [get_full_name [$pin instance]]]
    }
  }
  return $found
}

# A facing register may take its clock as late (inputs) or as early (outputs) as the setup slack
# allows, and the other way as far as the hold slack allows, with the chip's own path at the budget
foreach {group direction} {{in_valid in_data[*]} input in_ready output {out_valid out_data[*]} output out_ready input} {
  lassign [worst $group max $direction] setup setup_register
  lassign [worst $group min $direction] hold hold_register
  if {$direction eq "input"} {
    set window [list [expr {$early - $hold}] [expr {$late + $setup}]]
  } else {
    set window [list [expr {$early - $setup}] [expr {$late + $hold}]]
  }
  puts [format "latency: %s %-24s setup slack %6.1f ps (%s), hold slack %6.1f ps (%s), facing register %.1f to %.1f ps" \
    $corner $group $setup $setup_register $hold $hold_register {*}$window]
}
