# Global-route use by layer inside a region, and a congestion picture, from the block's gcell grid

# Per layer: summed usage and capacity of the gcells whose centres lie in the box (dbu),
# and the number of gcells whose usage exceeds their capacity
proc top_region_use {box} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  lassign $box x_low y_low x_high y_high
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set result {}
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
    set usage 0
    set capacity 0
    set overflow 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
      if {$x < $x_low || $x > $x_high} continue
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
        if {$y < $y_low || $y > $y_high} continue
        set used [$grid getUsage $layer $i $j]
        set available [$grid getCapacity $layer $i $j]
        set usage [expr {$usage + $used}]
        set capacity [expr {$capacity + $available}]
        if {$used > $available} { incr overflow }
      }
    }
    lappend result [$layer getName] [list $usage $capacity $overflow]
  }
  return $result
}

# Index of the gcell that holds a coordinate
proc top_gcell_index {coordinate edges} {
  set index 0
  while {$index < [llength $edges] - 2 && [lindex $edges $index+1] <= $coordinate} { incr index }
  return $index
}

# A PNG of the die, one pixel a gcell: usage over capacity summed over the routing layers,
# white to green up to 70%, yellow above, red where any layer overflows. Tiles are grey.
proc top_congestion_png {file} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set width [expr {[llength $xs] - 1}]
  set height [expr {[llength $ys] - 1}]
  set layers {}
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
      lappend layers $layer
    }
  }

  # Macro areas
  array set covered {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "epc_tile"} continue
    set box [$inst getBBox]
    set left [top_gcell_index [$box xMin] $xs]
    set right [top_gcell_index [expr {[$box xMax] - 1}] $xs]
    set bottom [top_gcell_index [$box yMin] $ys]
    set top [top_gcell_index [expr {[$box yMax] - 1}] $ys]
    for {set i $left} {$i <= $right} {incr i} {
      for {set j $bottom} {$j <= $top} {incr j} {
        set covered($i,$j) 1
      }
    }
  }

  set rows {}
  for {set j [expr {$height - 1}]} {$j >= 0} {incr j -1} {
    set row [binary format c 0]
    for {set i 0} {$i < $width} {incr i} {
      set used 0.0
      set available 0.0
      set over 0
      foreach layer $layers {
        set layer_used [$grid getUsage $layer $i $j]
        set layer_available [$grid getCapacity $layer $i $j]
        set used [expr {$used + $layer_used}]
        set available [expr {$available + $layer_available}]
        if {$layer_used > $layer_available} { set over 1 }
      }
      set share [expr {$available > 0 ? $used / $available : 0.0}]
      if {$over} {
        set colour {220 30 30}
      } elseif {[info exists covered($i,$j)]} {
        set colour {170 170 170}
      } elseif {$share > 0.7} {
        set colour {240 200 40}
      } else {
        set shade [expr {int(255 - 160 * $share / 0.7)}]
        set colour [list $shade 255 $shade]
      }
      append row [binary format c3 $colour]
    }
    lappend rows $row
  }

  set channel [open $file wb]
  puts -nonewline $channel [binary format H* 89504e470d0a1a0a]
  foreach {type data} [list IHDR [binary format IIccccc $width $height 8 2 0 0 0] \
      IDAT [zlib compress [join $rows ""]] IEND ""] {
    puts -nonewline $channel [binary format I [string length $data]]
    puts -nonewline $channel $type$data
    puts -nonewline $channel [binary format I [zlib crc32 $type$data]]
  }
  close $channel
}
