# Flat timing of leveret_epc with its twelve tiles as netlists, one mode and one corner a session (run by scripts/flat_timing.sh)
set check [expr {[info exists ::env(PART)] && $::env(PART) eq "clock" ? "clock_insertion" : "flat_timing"}]
proc fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}

foreach name {MODE CORNER TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  fail "CORNER must be slow or fast"
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/leveret_epc.$mode.sdc"}]
set sram_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TILE_NETLIST) $::env(TILE_SPEF) $sdc $sram_lib] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "routed, both levels from SPEF"}]
puts "$check: $mode $corner reads $::env(TOP_NETLIST), $::env(TOP_SPEF), $::env(TILE_NETLIST), $::env(TILE_SPEF) and $sdc"

# Misses, listed before the verdict
set problems {}

# Kit cells of this corner and the SRAM's typical view. One corner a session, since
# OpenSTA mixes the corners' clock latencies when several are loaded.
# The SEQ libraries are the copies whose clock gates have an unconditional clock arc. With the
# kit's own, scan_en at 1 in shift disables the gates' rising clock arc, and the registers
# behind them are left out of the timing.
source flow/lib/kit.tcl
source scripts/handoff_liberty.tcl
suppress_msg 1212
suppress_msg 1111
foreach lib [handoff_liberty $::kit_corner($corner)] {
  if {![file exists $lib]} {
    fail "$lib not found (make check-flat writes it)"
  }
  read_liberty $lib
}
read_liberty $sram_lib

# Netlists. The tile module comes from its own netlist.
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
set tiles {}
foreach tile [get_cells u_tile*] {
  lappend tiles [get_full_name $tile]
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 12} {
  fail "[llength $tiles] tile instances, expected 12"
}

# Parasitics, the top's first. OpenSTA joins a net that crosses into a tile only when the
# tile's SPEF comes after the top's, so the other order leaves every boundary net without its
# far side.
set start [clock seconds]
sta::redirect_string_begin
set read [read_spef $::env(TOP_SPEF)]
foreach tile $tiles {
  set read [expr {$read && [read_spef -path $tile $::env(TILE_SPEF)]}]
}
set output [sta::redirect_string_end]
if {!$read} {
  puts $output
  fail "parasitics not read"
}
set lost [regexp -all -inline -line {^Warning.* (\S+) not found\.$} $output]
if {[llength $lost]} {
  lappend problems "[expr {[llength $lost] / 2}] SPEF nodes not found, such as [lindex $lost 1]"
}
puts "$check: $mode $corner parasitics read in [expr {[clock seconds] - $start}] s"

# Every driver must be annotated. A driver whose net has no load (a spare tie cell) has nothing to time.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
  puts $annotation
  fail "parasitic annotation report not understood"
}
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] < 2} continue
  lappend missing $name
}
if {[llength $missing]} {
  set report [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "."}]/annotation_${mode}_$corner.rpt
  set channel [open $report w]
  puts $channel $annotation
  close $channel
  lappend problems "[llength $missing] drivers wholly or partly without parasitics, such as [lrange $missing 0 2] (listed in $report)"
}
puts "$check: $mode $corner parasitics $parasitics"

# Constraints of the mode, on the built tree. A name that matches nothing stops the run.
set ::clock_tree_built 1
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
set_propagated_clock [all_clocks]

# Slack in ps, or a failure when there is none to read
set figures {}
proc figure {label value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    fail "$::mode $::corner $label: no figure ($value)"
  }
  lappend ::figures [list $label [expr {$value * 1.0}]]
  return [expr {$value * 1.0}]
}

proc worst_path_slack {label paths} {
  if {![llength $paths]} {
    fail "$::mode $::corner $label: no path"
  }
  set worst 1e30
  foreach path $paths {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return [figure $label $worst]
}

proc verdict {summary} {
  if {[llength $::problems]} {
    foreach problem $::problems {
      puts "$::check: $::mode $::corner $problem"
    }
    fail "$summary, [llength $::problems] misses listed above"
  }
  puts "$::check: PASS $summary"
}

if {$check eq "clock_insertion"} {
  source scripts/clock_insertion.tcl
  exit 0
}

# Clock at every register. A register clock pin counts as clocked only when its active edge
# arrives. With the kit's own SEQ Liberty in shift a gate still passes the falling edge, so a
# rising-edge register behind it sees a clock and yet never launches or captures.
sta::worst_slack -max
set clocked [dict create clk 0 ring_clk 0]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edges {}
  set arcs [$vertex out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
    foreach timing_arc [$arc timing_arcs] {
      lappend edges [$timing_arc from_edge_name]
    }
  }
  $arcs finish
  if {![llength $edges]} {
    fail "[get_full_name $pin] has no clock to output arc"
  }
  set clocks {}
  foreach edge [lsort -unique $edges] {
    set clock ""
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next] && $clock eq ""} {
      regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [[$paths next] tag] -> clock
    }
    $paths finish
    lappend clocks $clock
  }
  set clock [lindex $clocks 0]
  if {"" in $clocks || ![dict exists $clocked $clock]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict incr clocked $clock
}
set report [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "."}]/unclocked_${mode}_$corner.rpt
set channel [open $report w]
puts -nonewline $channel [join [lmap name $unclocked {string cat $name "\n"}] ""]
close $channel
puts [format "flat_timing: %s %s register clock pins: clk %d, ring_clk %d, without an active edge of either %d" \
  $mode $corner [dict get $clocked clk] [dict get $clocked ring_clk] [llength $unclocked]]
if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] register clock pins without an active edge of clk or ring_clk,\
    such as [lindex $unclocked 0] (listed in $report)"
}

# Unconstrained endpoints, registers apart from ports and other cells. Neither mode's
# constraints leave an endpoint unconstrained on purpose, so every one is a miss.
sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints]
set output [sta::redirect_string_end]
set lines [split [string trimright $output] "\n"]
set unconstrained {}
if {[llength $lines] && [lindex $lines 0] ne ""} {
  if {![regexp {^Warning: There are (\d+) unconstrained endpoints\.$} [lindex $lines 0] -> count]} {
    puts $output
    fail "check_setup output not understood"
  }
  foreach line [lrange $lines 1 end] {
    if {![regexp {^  (\S+)$} $line -> name]} {
      fail "check_setup line not understood: $line"
    }
    lappend unconstrained $name
  }
  if {[llength $unconstrained] != $count} {
    fail "check_setup counts $count unconstrained endpoints and lists [llength $unconstrained]"
  }
}
if {$clean != ![llength $unconstrained]} {
  fail "check_setup returned $clean with [llength $unconstrained] unconstrained endpoints listed"
}
set register_names {}
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}
set kinds [dict create registers {} ports {} others {}]
foreach name $unconstrained {
  if {[string first / $name] < 0} {
    dict lappend kinds ports $name
  } elseif {[dict exists $register_names [string range $name 0 [string last / $name]-1]]} {
    dict lappend kinds registers $name
  } else {
    dict lappend kinds others $name
  }
}
set report [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "."}]/unconstrained_${mode}_$corner.rpt
set channel [open $report w]
dict for {kind names} $kinds {
  foreach name $names {
    puts $channel "$kind $name"
  }
}
close $channel
puts [format "flat_timing: %s %s unconstrained endpoints: %d on registers, %d ports, %d on other cells" \
  $mode $corner {*}[lmap kind {registers ports others} {llength [dict get $kinds $kind]}]]
dict for {kind names} $kinds {
  if {[llength $names]} {
    lappend problems "[llength $names] unconstrained endpoints on $kind, such as [lindex $names 0] (listed in $report)"
  }
}

# Whole design, setup and hold
foreach {kind side} {setup max hold min} {
  set wns [figure "$kind wns" [sta::worst_slack -$side]]
  set tns [sta::total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  if {![string is integer -strict $count]} {
    fail "$mode $corner $kind: violating endpoints not counted ($count)"
  }
  puts [format "flat_timing: %s %s %-5s wns %8.1f ps, tns %10.1f ps, %d violating endpoints" $mode $corner $kind $wns $tns $count]
  if {$wns < 0 || $count > 0} {
    lappend problems "$kind wns [format %.1f $wns] ps at $count endpoints"
  }
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Bank read register to tile input register, one cycle at SS
if {$mode eq "func" && $corner eq "slow"} {
  set bank_registers [get_cells {u_bank*.read_data*}]
  set tile_inputs [get_pins {u_tile*/window.input_*/D}]
  if {![llength $bank_registers] || ![llength $tile_inputs]} {
    fail "crossing: [llength $bank_registers] bank read registers, [llength $tile_inputs] tile input pins"
  }
  set paths [find_timing_paths -from $bank_registers -to $tile_inputs -path_delay max]
  set slack [worst_path_slack "crossing setup" $paths]
  puts [format "flat_timing: %s %s crossing setup %8.1f ps, %s to %s" $mode $corner $slack \
    [get_full_name [[[[lindex $paths 0] path] start_path] pin]] [get_full_name [[lindex $paths 0] pin]]]
  if {$slack < 0} {
    lappend problems "crossing setup [format %.1f $slack] ps"
  }
  report_checks -from $bank_registers -to $tile_inputs -path_delay max -fields {fanout cap}
}

# Each tile in place: paths that start and end on its own registers
set register_cells {}
foreach cell [all_registers -cells] {
  if {[regexp {^(u_tile\d+)/} [get_full_name $cell] -> tile]} {
    dict lappend register_cells $tile $cell
  }
}
set data_pins {}
foreach pin [all_registers -data_pins] {
  if {[regexp {^(u_tile\d+)/} [get_full_name $pin] -> tile]} {
    dict lappend data_pins $tile $pin
  }
}
set late_tiles {}
foreach tile $tiles {
  if {![dict exists $register_cells $tile] || ![dict exists $data_pins $tile]} {
    fail "$tile has no registers in the flat netlist"
  }
  set from [dict get $register_cells $tile]
  set to [dict get $data_pins $tile]
  set setup [worst_path_slack "$tile setup" [find_timing_paths -from $from -to $to -path_delay max]]
  set hold [worst_path_slack "$tile hold" [find_timing_paths -from $from -to $to -path_delay min]]
  puts [format "flat_timing: %s %s %-8s setup %8.1f ps, hold %8.1f ps, %d registers" $mode $corner $tile $setup $hold [llength $from]]
  if {$setup < 0 || $hold < 0} {
    lappend late_tiles $tile
  }
}
if {[llength $late_tiles]} {
  lappend problems "inside [join $late_tiles {, }]"
}

set worst [lindex [lsort -real -index 1 $figures] 0]
verdict [format "%s %s worst %s %.1f ps, %d figures, parasitics %s" $mode $corner {*}$worst [llength $figures] $parasitics]
