# Clock tree paths of write_timing_model around one epc_tile, with registers of its own beside it
set tile_view [expr {[info exists ::env(TILE_VIEW)] ? $::env(TILE_VIEW) : "build/epc_tile/views/epc_tile_slow.lib"}]
set out [expr {[info exists ::env(CASE_OUT)] ? $::env(CASE_OUT) : "build/checks/clock_tree_path"}]
file mkdir $out
source flow/leveret_epc/view_paths.tcl

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Rise and fall of the min and max clock tree path in a Liberty text, "-" where there is none
proc tree_paths {text} {
  set result {}
  foreach kind {min max} {
    set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    if {[regexp $kind$pattern $text match rise fall]} {
      lappend result $rise $fall
    } else {
      lappend result - -
    }
  }
  return $result
}

# Tile view: as written, without its clock tree paths, or with min 30 and max 700 ps
set paths [expr {[info exists ::env(CASE_TILE_PATHS)] ? $::env(CASE_TILE_PATHS) : "view"}]
set text [read_text $tile_view]
switch -- $paths {
  view {}
  none {
    regsub -all {timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[0-9.]+"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("[0-9.]+"\);\s*\}\s*\}} $text {} text
  }
  marked {
    regsub {(min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+} $text {\130\230} text
    regsub {(max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+} $text {\1700\2700} text
  }
  default {
    error "CASE_TILE_PATHS must be view, none or marked"
  }
}
set tile_lib $out/epc_tile_$paths.lib
set channel [open $tile_lib w]
puts -nonewline $channel $text
close $channel
set tile_paths [tree_paths $text]
puts "tile clk min_clock_tree_path rise [lindex $tile_paths 0] fall [lindex $tile_paths 1],\
  max_clock_tree_path rise [lindex $tile_paths 2] fall [lindex $tile_paths 3]"

# Design at SS
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef [file dirname $tile_view]/epc_tile.lef
define_corners slow
read_liberty -corner slow $kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty -corner slow $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -corner slow $tile_lib
read_verilog tests/cases/clock_tree_path.v
link_design clock_tree_path
read_sdc tests/cases/clock_tree_path.sdc

# The top's derate, on request
set derate [expr {[info exists ::env(CASE_DERATE)] ? $::env(CASE_DERATE) : 0}]
if {$derate} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# Wire delay added on the last net of each branch (tile, early register, late register), in ps
set sinks {
  tile_buffer_1/Y u_tile/clk
  early_buffer_0/Y launch/CLK
  late_buffer_5/Y capture/CLK
}
set cases {
  base          0   0   0
  tile_late   300   0   0
  early_late    0 300   0
  late_late     0   0 300
  tile_early    0 200 200
  top_like      0 120   0
}

foreach {name tile early late} $cases {
  foreach {from to} $sinks extra [list $tile $early $late] {
    set_assigned_delay -net -from $from -to $to $extra
  }
  puts "\n=== case $name: tile +$tile early +$early late +$late, tile paths $paths, derate $derate"

  # Insertion to each sink, with the tile's own clock tree path added at its pin. The falling
  # edge is at half the period.
  set sink_min {}
  set sink_max {}
  foreach pin {u_tile/clk launch/CLK capture/CLK} {
    set pin_object [get_pins $pin]
    set latency [list [get_property $pin_object arrival_min_rise] [get_property $pin_object arrival_max_rise] \
      [expr {[get_property $pin_object arrival_min_fall] - 444.5}] [expr {[get_property $pin_object arrival_max_fall] - 444.5}]]
    puts [format "arrival %-12s rise min %7.2f max %7.2f  fall min %7.2f max %7.2f" $pin {*}$latency]
    set internal {0 0 0 0}
    if {$pin eq "u_tile/clk"} {
      set internal [lmap value $tile_paths {expr {$value eq "-" ? 0 : $value}}]
    }
    lassign $latency min_rise max_rise min_fall max_fall
    lassign $internal internal_min_rise internal_min_fall internal_max_rise internal_max_fall
    lappend sink_min [list [expr {$min_rise + $internal_min_rise}] [expr {$min_fall + $internal_min_fall}]]
    lappend sink_max [list [expr {$max_rise + $internal_max_rise}] [expr {$max_fall + $internal_max_fall}]]
  }
  puts [format "sinks %-11s min insertion rise %.2f fall %.2f  max insertion rise %.2f fall %.2f" $name \
    [tcl::mathfunc::min {*}[lmap pair $sink_min {lindex $pair 0}]] [tcl::mathfunc::min {*}[lmap pair $sink_min {lindex $pair 1}]] \
    [tcl::mathfunc::max {*}[lmap pair $sink_max {lindex $pair 0}]] [tcl::mathfunc::max {*}[lmap pair $sink_max {lindex $pair 1}]]]

  report_clock_latency
  report_clock_latency -include_internal_latency
  report_clock_min_period
  report_checks -path_delay min_max -format end

  set model $out/${paths}_${derate}_$name.lib
  write_timing_model -library_name ctp_$name -cell_name ctp_$name $model
  lassign [tree_paths [read_text $model]] min_rise min_fall max_rise max_fall
  puts [format "model %-11s min_clock_tree_path rise %s fall %s  max_clock_tree_path rise %s fall %s" \
    $name $min_rise $min_fall $max_rise $max_fall]

  # The views step's rewrite, read without derate as the views are
  set insertion [view_clock_insertion clk slow]
  view_set_clock_tree_paths $model $insertion
  lassign [tree_paths [read_text $model]] min_rise min_fall max_rise max_fall
  puts [format "rewritten %-7s min_clock_tree_path rise %s fall %s  max_clock_tree_path rise %s fall %s" \
    $name $min_rise $min_fall $max_rise $max_fall]
}
