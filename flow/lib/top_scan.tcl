# Scan chains of the top: chain t runs through tile t's own chains and then a share of the
# top's clk flops, chain 12 holds the ring_clk flops. Needs flow/scan.tcl for scan_order.

# Scan flops clocked by one clock, as database instances
proc top_scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Thread flops from the net on start to the port end, which is moved off its present driver
proc top_scan_thread {start flops end} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set previous $start
  foreach flop $flops {
    [$flop findITerm SE] connect $enable
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # A tie cell left on the port by synthesis goes with it
  set bterm [$block findBTerm $end]
  set old [$bterm getNet]
  $bterm disconnect
  foreach iterm [$old getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  } else {
    # The net keeps driving the first top flop. It loses the port's name, which
    # a written netlist would otherwise read as a second driver of the port.
    $old rename "[regsub -all {[^A-Za-z0-9]+} $end _]chain"
  }
  $bterm connect $previous
}

# A chain's last flop drives its scan_out pin, which has the func mode's 445 ps output budget.
# The pins were placed before the chains existed, so each scan_out pin moves to the free south
# edge position (a channel between tiles or a corner strip) nearest to a flop of its share,
# and that flop ends the chain.
proc top_scan_end {flops port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Open stretches of the south edge, between the tiles' blockages
  set die [$block getDieArea]
  set edges [list [$die xMin] [$die xMax]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == [$die yMin]} {
      lappend edges [$box xMin] [$box xMax]
    }
  }
  set edges [lsort -integer $edges]
  set centres {}
  foreach {low high} $edges {
    if {$high - $low > $dbu} {
      lappend centres [expr {($low + $high) / 2}]
    }
  }

  set best {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    foreach centre $centres {
      set distance [expr {abs($x - $centre) + $y - [$die yMin]}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $flop $centre]
      }
    }
  }
  lassign $best distance last centre

  # First free M5 track from the stretch's centre outwards
  set layer [[ord::get_db_tech] findLayer M5]
  set pitch [$layer getPitch]
  set grid [lsort -integer [[$block findTrackGrid $layer] getGridX]]
  set centre [lindex $grid [expr {[lsearch -sorted -integer -bisect $grid $centre]}]]
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $port} continue
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} {
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  for {set step 0} {1} {incr step} {
    set x [expr {$centre + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * 2 * $pitch}]
    if {![top_scan_near $taken $x [expr {2 * $pitch}]]} break
  }
  place_pin -pin_name $port -layer M5 -location [list [expr {double($x) / $dbu}] 0.2] -pin_size {0.024 0.4}
  puts [format "top scan: %s at %.1f um, %.1f um from its last flop" $port [expr {double($x) / $dbu}] \
    [expr {double($distance) / $dbu}]]

  set ordered [scan_order [lsearch -all -inline -not -exact $flops $last]]
  return [concat $ordered [list $last]]
}

proc top_scan_near {positions x distance} {
  foreach position $positions {
    if {abs($position - $x) < $distance} {
      return 1
    }
  }
  return 0
}

# Stitch after global placement. The top's clk flops are cut into six columns west to east and
# each column into a south and a north half, so a tile's chain picks up the flops nearest to it.
proc top_scan_stitch {} {
  set block [ord::get_db_block]

  set flops {}
  foreach flop [top_scan_flops clk] {
    lappend flops [list [lindex [$flop getLocation] 0] $flop]
  }
  set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
  set count [llength $flops]
  if {$count < 12} {
    error "top scan: $count clk scan flops for twelve chains"
  }
  for {set column 0} {$column < 6} {incr column} {
    set first [expr {$column * $count / 6}]
    set last [expr {($column + 1) * $count / 6 - 1}]
    set by_height {}
    foreach flop [lrange $flops $first $last] {
      lappend by_height [list [lindex [$flop getLocation] 1] $flop]
    }
    set by_height [lmap entry [lsort -integer -index 0 $by_height] {lindex $entry 1}]
    set half [expr {[llength $by_height] / 2}]
    set shares [list $column [lrange $by_height 0 [expr {$half - 1}]] \
      [expr {$column + 6}] [lrange $by_height $half end]]
    foreach {chain share} $shares {
      # The chain enters the top's flops where tile t's last chain leaves it
      set end "scan_out\[$chain\]"
      set start [[$block findBTerm $end] getNet]
      top_scan_thread $start [top_scan_end $share $end] $end
      puts "top scan: chain $chain takes [llength $share] top flops after tile $chain"
    }
  }

  set ring_flops [top_scan_flops ring_clk]
  if {![llength $ring_flops]} {
    error "top scan: no ring_clk scan flops for chain 12"
  }
  set scan_in [$block findBTerm "scan_in\[12\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[12\]"]
  }
  top_scan_thread [$scan_in getNet] [top_scan_end $ring_flops "scan_out\[12\]"] "scan_out\[12\]"
  puts "top scan: chain 12 has [llength $ring_flops] ring_clk flops"
}
