# Floorplan and scan targets of a placed level: LEVEL names it, CHECK_DB may point at another database
source flow/lib/kit.tcl

set level $::env(LEVEL)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/2_place.odb"}]

# Targets from the specification
set targets [dict create \
  epc_tile [dict create utilization {55 61} pin_edge north clock_pin middle top_layer M6 chains 4]]
if {![dict exists $targets $level]} {
  error "check_floorplan: no targets for $level"
}
set target [dict get $targets $level]

# Flow settings of the level
source flow/$level/setup.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc result {name passed detail} {
  puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Utilization: standard cells and taps over the core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
lassign [dict get $target utilization] low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (target %s to %s)" $utilization $low $high]

# Signal pins on their edge
set edge [dict get $target pin_edge]
set off_edge {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : 0}]
      set layer_number [string range $layer 1 end]
      if {!$on_edge || $layer_number > [string range [dict get $target top_layer] 1 end]} {
        lappend off_edge "[$bterm getName] ($layer)"
      }
    }
  }
}
result pin_edge [expr {[llength $off_edge] == 0 && $pins > 0}] \
  "$pins signal pins, [llength $off_edge] off the $edge edge or above [dict get $target top_layer] [lrange $off_edge 0 4]"

# Clock pin within 2% of the edge's middle
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set offset [expr {abs($clock_x - $middle) / $dbu}]
result clock_pin [expr {$offset <= 0.02 * [$die dx] / $dbu}] [format "%.2f um from the middle" $offset]

# Routing layer setting and supply pins
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result top_layer [expr {$top_layer eq [dict get $target top_layer] && $supply_layers eq [list [dict get $target top_layer]]}] \
  "flow top layer $top_layer, supply pins on $supply_layers"

# Flops: scan flops only, apart from the listed synchronizers
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
    continue
  }
  set listed 0
  foreach pattern $nonscan_flops {
    if {[string match $pattern [$inst getName]]} {
      set listed 1
    }
  }
  if {!$listed} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
result scan_flops [expr {[llength $plain] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain] others not listed [lrange $plain 0 4]"

# Chains: from scan_in[i] through SI and QN to scan_out[i], across buffers and inverters
proc next_stops {net} {
  set stops {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

set lengths {}
set chain_errors {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend chain_errors "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while 1 {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      lappend chain_errors "chain $chain breaks after $length flops ([llength $stops] next stops)"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend chain_errors "chain $chain ends at $object"
      }
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
}
set total [tcl::mathop::+ {*}$lengths]
set balanced [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
result chains [expr {[llength $chain_errors] == 0 && $balanced && $total == $scan_flops && $scan_chains == [dict get $target chains]}] \
  "lengths $lengths of $scan_flops scan flops, flow setting $scan_chains [lrange $chain_errors 0 3]"

if {$failures} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: all passed"
