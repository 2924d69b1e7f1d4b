# Flat timing of leveret_epc with its twelve tiles as netlists, in OpenSTA (run by scripts/flat_timing.sh)
proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

foreach name {MODE TOP_NETLIST TILE_NETLIST} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/leveret_epc.$mode.sdc"}]
set sram_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
foreach file [list $::env(TOP_NETLIST) $::env(TILE_NETLIST) $sdc $sram_lib] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# Kit cells at SS and FF, and the SRAM's typical view at both. No tile Liberty is read.
source flow/lib/kit.tcl
suppress_msg 1212
suppress_msg 1111
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [kit_liberty $::kit_corner($corner)] {
    if {![file exists $lib]} {
      fail "$lib not found (make liberty)"
    }
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $sram_lib
}

# The tile module comes from its own netlist
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
sta::redirect_string_begin
set linked [link_design leveret_epc]
set output [sta::redirect_string_end]
if {!$linked} {
  puts $output
  fail "leveret_epc does not link"
}

# Only taps, fill and decaps may stay black boxes
foreach {line module} [regexp -all -inline -line {module (\S+) not found} $output] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    fail "no timing model for $module"
  }
}
set tiles [get_cells u_tile*]
if {[llength $tiles] != 12} {
  fail "[llength $tiles] tile instances, expected 12"
}

# Parasitics per level where they exist. Every net of a level read with SPEF must be annotated.
set parasitics "absent (pin loads only, ideal clocks)"
if {[info exists ::env(TILE_SPEF)] || [info exists ::env(TOP_SPEF)]} {
  foreach name {TILE_SPEF TOP_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      fail "$name is missing, and both levels need their SPEF"
    }
  }
  foreach corner {slow fast} {
    foreach tile $tiles {
      read_spef -corner $corner -path [get_full_name $tile] $::env(TILE_SPEF)
    }
    read_spef -corner $corner $::env(TOP_SPEF)
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Not annotated nets:\s*(\d+)} $annotation -> missing] && ![regexp {(\d+) nets are not annotated} $annotation -> missing]} {
    puts $annotation
    fail "parasitic annotation report not understood"
  }
  if {$missing > 0} {
    puts $annotation
    fail "$missing nets not annotated by SPEF"
  }
  set parasitics "from SPEF"
}

# Constraints of the mode. A name that matches nothing stops the run.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed} {
  fail "$sdc: $message"
}
set misses [regexp -all -line {^\[?(Warning|WARNING)[^\n]*not found} $output]
if {$misses} {
  fail "$sdc: $misses names match nothing"
}
if {$parasitics eq "from SPEF"} {
  set_propagated_clock [all_clocks]
}
puts "flat_timing: $mode parasitics $parasitics"

# Setup at SS, hold at SS and FF
set checks {}
proc check {label slack} {
  if {$slack eq "" || ![string is double -strict $slack]} {
    fail "$label: no slack"
  }
  set slack [expr {$slack * 1.0}]
  lappend ::checks [list $label $slack]
  puts [format "flat_timing: %s %-36s %8.1f ps" $::mode $label $slack]
}
check "setup slow wns" [sta::worst_slack -corner slow -max]
check "hold slow wns" [sta::worst_slack -corner slow -min]
check "hold fast wns" [sta::worst_slack -corner fast -min]
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end

# Bank read register to tile input register, one cycle
set bank_registers [get_cells {u_bank*.read_data*}]
set tile_inputs [get_pins {u_tile*/window.input_*/D}]
if {![llength $bank_registers] || ![llength $tile_inputs]} {
  fail "crossing: [llength $bank_registers] bank read registers, [llength $tile_inputs] tile input pins"
}
if {$mode eq "func"} {
  set paths [find_timing_paths -from $bank_registers -to $tile_inputs -path_delay max -corner slow]
  if {![llength $paths]} {
    fail "crossing: no path from the bank read registers to the tiles"
  }
  check "crossing setup slow" [sta::time_sta_ui [[lindex $paths 0] slack]]
  report_checks -from $bank_registers -to $tile_inputs -path_delay max -corner slow -fields {fanout cap}
}

set worst [lindex [lsort -real -index 1 $checks] 0]
lassign $worst label slack
set summary [format "%s worst %s %.1f ps, %d checks, tiles as netlists, parasitics %s" $mode $label $slack [llength $checks] $parasitics]
if {$slack < 0} {
  fail $summary
}
puts "flat_timing: PASS $summary"
