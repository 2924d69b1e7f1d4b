# Floorplan and scan targets of a placed level: LEVEL names it, CHECK_DB may point at another database
source flow/lib/kit.tcl

set level $::env(LEVEL)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/2_place.odb"}]

# Targets from the specification
set targets [dict create \
  epc_tile [dict create utilization {55 61} pin_edge north clock_pin middle top_layer M6 chains 4] \
  leveret_epc [dict create utilization {1 60} halo 2.0 channel 12.0 register_channel 20.0 \
    min_layer M2 top_layer M7 supply_layer M9 chains 13 tiles 12 srams 8]]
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

if {$level eq "epc_tile"} {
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
} else {
  set halo [expr {round([dict get $target halo] * $dbu)}]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

  # Macros by master, tiles by the index in their names
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      epc_tile {
        regexp {u_tile(\d+)$} [$inst getName] -> index
        lappend tiles [list $index $inst]
      }
      fakeram_256x64 {
        lappend srams [list [[$inst getBBox] xMin] $inst]
      }
    }
  }
  set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
  set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]
  result macros [expr {[llength $tiles] == [dict get $target tiles] && [llength $srams] == [dict get $target srams]}] \
    "[llength $tiles] tiles, [llength $srams] SRAMs"

  # Utilization: standard cells and taps over the rows left free by the keep-outs
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set free_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set other [$blockage getBBox]
      set dx [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
      set dy [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area - double($dx) * $dy}]
      }
    }
    set free_area [expr {$free_area + $area}]
  }
  set utilization [expr {100.0 * $cell_area / max($free_area, 1.0)}]
  lassign [dict get $target utilization] low high
  result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of %.0f um2 free rows (target %s to %s)" $utilization [expr {$free_area / $dbu / $dbu}] $low $high]

  # Keep-outs: a hard blockage over each tile and its halo, and no cell within a macro's halo
  set uncovered {}
  foreach tile $tiles {
    set box [$tile getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
      set other [$blockage getBBox]
      if {![$blockage isSoft] && [$other xMin] <= [$box xMin] - $halo && [$other yMin] <= [$box yMin] - $halo
          && [$other xMax] >= [$box xMax] + $halo && [$other yMax] >= [$box yMax] + $halo} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend uncovered [$tile getName]
    }
  }
  set keep_outs {}
  foreach macro [concat $tiles $srams] {
    set box [$macro getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$macro getName]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
      lassign $keep_out x_low y_low x_high y_high name
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        lappend intruders "[$inst getName] in $name"
      }
    }
  }
  result keep_outs [expr {[llength $uncovered] == 0 && [llength $intruders] == 0}] \
    "tiles without a blockage: [llength $uncovered] $uncovered, cells in a macro halo: [llength $intruders] [lrange $intruders 0 3]"

  # Tiles: six a row west to east, pins towards the spine, win_* towards the centre
  set misplaced {}
  foreach tile $tiles index [lsort -integer [lmap tile $tiles {regexp -inline {\d+$} [$tile getName]}]] {
    set box [$tile getBBox]
    set south [expr {[$box yMax] < $centre_y}]
    set east [expr {([$box xMin] + [$box xMax]) / 2 > $centre_x}]
    if {$south} {
      set expected [expr {$east ? "MY" : "R0"}]
    } else {
      set expected [expr {$east ? "R180" : "MX"}]
    }
    if {$south != ($index < 6) || [$tile getOrient] ne $expected} {
      lappend misplaced "[$tile getName] [$tile getOrient] (expected $expected, [expr {$south ? "south" : "north"}])"
    }
    if {$index % 6 && [$box xMin] <= [[[lindex $tiles [expr {$index - 1}]] getBBox] xMin]} {
      lappend misplaced "[$tile getName] not east of tile [expr {$index - 1}]"
    }
  }
  result tiles [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 3]"

  # Channels between neighbouring tiles of a row
  set channels {}
  for {set index 1} {$index < [llength $tiles]} {incr index} {
    if {$index % 6 == 0} continue
    lappend channels [expr {double([[[lindex $tiles $index] getBBox] xMin] - [[[lindex $tiles $index-1] getBBox] xMax]) / $dbu}]
  }
  set widest [tcl::mathfunc::max {*}$channels]
  set narrowest [tcl::mathfunc::min {*}$channels]
  result channels [expr {$widest <= [dict get $target channel] && $narrowest >= 2.0 * $halo / $dbu}] \
    [format "%.3f to %.3f um (at most %.1f)" $narrowest $widest [dict get $target channel]]

  # SRAMs: four pairs on the spine's centre line, two each side of the centre, each pair
  # facing across its register channel
  set spine_low [tcl::mathfunc::max {*}[lmap tile [lrange $tiles 0 5] {[$tile getBBox] yMax}]]
  set spine_high [tcl::mathfunc::min {*}[lmap tile [lrange $tiles 6 11] {[$tile getBBox] yMin}]]
  set spine_centre [expr {($spine_low + $spine_high) / 2}]
  set sram_faults {}
  foreach {west east} $srams pair {0 1 2 3} {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend sram_faults "pair $pair orientations [$west getOrient] [$east getOrient]"
    }
    set gap [expr {double([$east_box xMin] - [$west_box xMax]) / $dbu}]
    if {abs($gap - [dict get $target register_channel]) > 0.5} {
      lappend sram_faults [format "pair %d channel %.2f um" $pair $gap]
    }
    foreach sram [list $west $east] {
      set box [$sram getBBox]
      if {abs(([$box yMin] + [$box yMax]) / 2 - $spine_centre) > 1.0 * $dbu} {
        lappend sram_faults "[$sram getName] off the spine's centre line"
      }
    }
    if {($pair < 2) != ([$east_box xMax] < $centre_x)} {
      lappend sram_faults "pair $pair on the wrong side of the centre"
    }
  }
  result srams [expr {[llength $sram_faults] == 0}] "[llength $sram_faults] faults [lrange $sram_faults 0 3]"

  # Pins by edge
  proc pin_place {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge none
    set inside [expr {[$box xMin] >= [$::die xMin] && [$box yMin] >= [$::die yMin]
      && [$box xMax] <= [$::die xMax] && [$box yMax] <= [$::die yMax]}]
    if {!$inside} {
      set edge outside
    } elseif {[$box yMin] == [$::die yMin]} {
      set edge south
    } elseif {[$box yMax] == [$::die yMax]} {
      set edge north
    } elseif {[$box xMin] == [$::die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$::die xMax]} {
      set edge east
    }
    return [list $edge $x $y [[$box getTechLayer] getName]]
  }
  set first_tile [[lindex $tiles 0] getBBox]
  set centre_channel [list [[[lindex $tiles 2] getBBox] xMax] [[[lindex $tiles 3] getBBox] xMin]]
  set top_level [string range [dict get $target top_layer] 1 end]
  set wrong {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pins
    set name [$bterm getName]
    lassign [pin_place $bterm] edge x y layer
    set on_spine [expr {$y > $spine_low && $y < $spine_high}]
    switch -glob $name {
      clk { set placed [expr {$edge eq "south" && $x < [$first_tile xMin]}] }
      rst_n { set placed [expr {$edge eq "south" && $x < [$die xMax] / 4}] }
      in_* { set placed [expr {$edge eq "west" && $on_spine}] }
      out_* { set placed [expr {$edge eq "east" && $on_spine}] }
      ring_* { set placed [expr {$edge eq "south" && $x > [lindex $centre_channel 0] && $x < [lindex $centre_channel 1]}] }
      scan_* { set placed [expr {$edge eq "south"}] }
      default { set placed 0 }
    }
    if {!$placed || [string range $layer 1 end] > $top_level} {
      lappend wrong "$name ($edge, $layer)"
    }
  }
  result pin_sides [expr {[llength $wrong] == 0 && $pins > 0}] "$pins signal pins, [llength $wrong] misplaced [lrange $wrong 0 4]"

  # Routing layer settings and supply pins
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
  result layers [expr {$min_layer eq [dict get $target min_layer] && $top_layer eq [dict get $target top_layer]
      && $supply_layers eq [list [dict get $target supply_layer]]}] \
    "flow signal layers $min_layer to $top_layer, supply pins on $supply_layers"
}

# Flops: scan flops only, apart from the listed synchronizers
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set listed 0
  foreach pattern $nonscan_flops {
    if {[string match $pattern [$inst getName]]} {
      set listed 1
    }
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
    if {$listed} {
      lappend plain "[$inst getName] (a synchronizer made a scan flop)"
    }
  } elseif {!$listed} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
result scan_flops [expr {[llength $plain] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain] others not listed or listed and scanned [lrange $plain 0 4]"

# Chains: from scan_in[i] through SI and QN to scan_out[i], across buffers and inverters, and
# through a tile from its scan_in[k] to its scan_out[k]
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
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend stops [list tile [list $inst $index]]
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

# The clock of a flop: the port on its clock net
proc flop_clock {flop} {
  set net [[$flop findITerm CLK] getNet]
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  return [expr {[llength $ports] ? [lindex $ports 0] : [$net getName]}]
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
  set visits {}
  set clocks {}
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
    if {$kind eq "tile"} {
      lassign $object tile index
      lappend visits "[$tile getName] $index"
      set net [[$tile findITerm "scan_out\[$index\]"] getNet]
      continue
    }
    incr length
    lappend clocks [flop_clock $object]
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length

  # At the top, chain t runs through tile t's four chains in order and then clk flops, and the
  # last chain holds the ring_clk flops
  if {$level eq "leveret_epc"} {
    set last [expr {[dict get $target chains] - 1}]
    set expected_visits [expr {$chain < $last ? [lmap index {0 1 2 3} {list u_tile$chain $index}] : {}}]
    set expected_visits [lmap visit $expected_visits {join $visit " "}]
    set expected_clock [expr {$chain < $last ? "clk" : "ring_clk"}]
    if {$visits ne $expected_visits} {
      lappend chain_errors "chain $chain passes tiles {$visits}"
    }
    if {[llength $clocks] && [lsort -unique $clocks] ne [list $expected_clock]} {
      lappend chain_errors "chain $chain has flops on [lsort -unique $clocks]"
    }
  }
}
set total [tcl::mathop::+ {*}$lengths]
set balanced_lengths [expr {$level eq "leveret_epc" ? [lrange $lengths 0 end-1] : $lengths}]
set balanced [expr {[llength $balanced_lengths] && [tcl::mathfunc::max {*}$balanced_lengths] - [tcl::mathfunc::min {*}$balanced_lengths] <= 1}]
result chains [expr {[llength $chain_errors] == 0 && $balanced && $total == $scan_flops && $scan_chains == [dict get $target chains]}] \
  "lengths $lengths of $scan_flops scan flops, flow setting $scan_chains [lrange $chain_errors 0 3]"

if {$failures} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: all passed"
