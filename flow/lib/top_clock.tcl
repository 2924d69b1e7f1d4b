# Clock tree procs of the top: the tile's latency, the SRAM clock pins and the insertion report

# Clock tree latency inside the tile, from its slow view. A view written before the tile's own
# tree shows the unbuffered clock net instead, far beyond any real insertion, and then the
# latency must be given in TILE_LATENCY_PS.
proc top_tile_latency {views cap_ps} {
  set text [top_read_file $views/epc_tile_slow.lib]
  set latency [top_clock_tree_path $text]
  if {$latency <= $cap_ps} {
    return [list $latency view]
  }
  if {![info exists ::env(TILE_LATENCY_PS)] || $::env(TILE_LATENCY_PS) eq ""} {
    error "tile view gives [format %.0f $latency] ps of clock latency, so it predates the tile's tree: set TILE_LATENCY_PS"
  }
  return [list $::env(TILE_LATENCY_PS) given]
}

proc top_read_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Start and end of the clk pin group in a Liberty text
proc top_clock_pin_range {text} {
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "tile view has no clk pin"
  }
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list $start $index]
        }
      }
    }
  }
  error "tile view: clk pin group not closed"
}

proc top_clock_tree_path {text} {
  lassign [top_clock_pin_range $text] start end
  set group [string range $text $start $end]
  set values [regexp -all -inline {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $group]
  if {[llength $values] != 3} {
    error "tile view: no max_clock_tree_path on clk"
  }
  return [tcl::mathfunc::max [lindex $values 1] [lindex $values 2]]
}

# Copies of the tile views for the clock stage, for a view that predates the tile's tree. Its
# clk pin then carries the whole unbuffered net (about 1.6 pF) and its clock tree paths that
# net's delay. The copies give the pin the input of the tile's root buffer and the paths the
# tile's latency, which is what the tree builder balances against.
proc top_tile_timing_views {views latency root_pin_cap directory} {
  file mkdir $directory
  foreach role $::flow_roles {
    set text [top_read_file $views/epc_tile_$role.lib]
    lassign [top_clock_pin_range $text] start end
    set group [string range $text $start $end]
    regsub {capacitance : [0-9.]+;} $group "capacitance : $root_pin_cap;" group
    regsub -all {values\("[0-9.]+"\)} $group "values(\"$latency\")" group
    set channel [open $directory/epc_tile_$role.lib w]
    puts -nonewline $channel [string replace $text $start $end $group]
    close $channel
  }
  return $directory
}

# Trunk from a clock port to the tree's root: a chain of buffers at even steps along a path of
# corner points, and every sink of the port moved to its last net. Returns that net.
proc top_clock_trunk {port corners step master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

  # Points of the path in database units, starting at the pin
  set box [$bterm getBBox]
  set points [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  foreach corner $corners {
    lappend points [lmap value $corner {expr {round($value * $dbu)}}]
  }
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set stages [expr {int(ceil(double($length) / ($step * $dbu)))}]

  # An inverter trunk needs an even count of stages, the one at the pin included
  set inverting [regexp {^(INV|CKINV)} $master]
  if {$inverting && $stages % 2 == 0} {
    incr stages
  }

  # One buffer at the pin, then one every length/stages along the path
  set buffer_master [[ord::get_db] findMaster $master]
  set net $port_net
  for {set stage 0} {$stage <= $stages} {incr stage} {
    lassign [top_path_point $points [expr {$length * $stage / $stages}]] x y
    set buffer [odb::dbInst_create $block $buffer_master clk_trunk_$stage]
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clk_trunk_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    puts [format "clock: trunk buffer %d at %.1f %.1f um" $stage [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# The point at a distance along a path of horizontal and vertical legs
proc top_path_point {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg} {
      set fraction [expr {$leg ? double($distance) / $leg : 0.0}]
      return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $points end]
}

# Own tree for the tile clock pins. A chain of buffers runs from the root along the spine's
# centre line to each side, with a stop at every column of tiles, and each stop feeds a tap
# buffer at each of its two tile pins. The taps are balanced afterwards by top_pad_pins.
# Returns the tile pins, and leaves the stops in ::top_clock_stops as their x and net.
proc top_tile_clock_chains {root_net centre_y chain_master tap_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root_x [lindex [top_driver_location $root_net] 0]
  set ::top_clock_stops [list $root_x $root_net]
  set columns {}
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "epc_tile"} continue
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    dict lappend columns [expr {round($x / (10.0 * $dbu))}] $iterm
    lappend pins [get_pins [$inst getName]/clk]
  }

  foreach side {west east} {
    set stops {}
    dict for {key iterms} $columns {
      lassign [[lindex $iterms 0] getAvgXY] found x y
      if {($side eq "west") == ($x < $root_x)} {
        lappend stops [list [expr {abs($x - $root_x)}] $x $iterms]
      }
    }
    set net $root_net
    foreach stop [lsort -real -index 0 $stops] {
      lassign $stop distance x iterms
      set net [top_insert_driver $net clk_tile_${side}_[llength $iterms]_[expr {$x / $dbu}] $chain_master \
        $x [expr {round($centre_y * $dbu)}]]
      lappend ::top_clock_stops $x $net
      # The taps stand at their pins, so that the wire from the spine lies on the clock path
      # that a tile's launch and capture share. With the taps at the stop, the end tiles took
      # their clock through 47 to 54 um of M3 after that shared path, whose early and late
      # derates cost 2.8 ps of hold at FF inside them.
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set tap [top_insert_driver $net "clk_tap_[[$iterm getInst] getName]" $tap_master $pin_x $pin_y]
        $iterm disconnect
        $iterm connect $tap
      }
    }
  }
  return $pins
}

proc top_driver_location {net} {
  return [[[$net getFirstOutput] getInst] getLocation]
}

# A new buffer at x y (database units) on net, driving a new net of the given name, which
# is returned
proc top_insert_driver {net name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# Pad the clock of every pin that arrives more than tolerance ps before its target (late arrival
# at the slow corner) with one buffer a round, placed at the pin, until none does. targets is
# a list of pins and target times.
set ::top_pad_count 0
proc top_pad_pins {targets tolerance master rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    # Arrivals are read on a legal placement, since legalizing moves the new buffers
    detailed_placement -max_displacement {70 70}
    estimate_parasitics -placement
    set early {}
    foreach {pin target} $targets {
      if {[top_arrival $pin late] < $target - $tolerance} {
        lappend early $pin
      }
    }
    if {![llength $early]} {
      return $round
    }
    foreach pin $early {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      set name "clk_pad_[incr ::top_pad_count]_[[$iterm getInst] getName]"
      set net [$iterm getNet]
      $iterm disconnect
      # Each round's buffer stands a little further along x, so that the legalizer need not
      # move a stack of them apart
      set padded [top_insert_driver $net $name $master [expr {$x + $round * 2 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y]
      $iterm connect $padded
    }
  }
  error "clock padding: pins still early after $rounds rounds"
}

# Pins with targets that move each pin's arrival, or a group's mean arrival behind it, to the
# latest one. groups is a list of pins and the mean arrival of what each drives.
proc top_align_targets {groups} {
  set latest [tcl::mathfunc::max {*}[lmap {pin mean} $groups {set mean}]]
  set targets {}
  foreach {pin mean} $groups {
    lappend targets $pin [expr {[top_arrival $pin late] + $latest - $mean}]
  }
  return $targets
}

# Register groups
# Each register joins the stop of the tile chain nearest to it along the spine, where a root
# buffer of its own starts the group's tree. Returns the group nets.
proc top_register_groups {root_net stops centre_y master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach {stop_x net} $stops {
      if {$best eq "" || abs($x - $stop_x) < $best_distance} {
        set best $stop_x
        set best_distance [expr {abs($x - $stop_x)}]
      }
    }
    dict lappend members $best $iterm
  }
  set groups {}
  foreach {stop_x net} $stops {
    if {![dict exists $members $stop_x]} continue
    set group [top_insert_driver $net clk_group_[expr {$stop_x / $dbu}] $master $stop_x \
      [expr {round($centre_y * $dbu)}]]
    foreach iterm [dict get $members $stop_x] {
      $iterm disconnect
      $iterm connect $group
    }
    puts "clock: group at x [expr {$stop_x / $dbu}] um with [llength [dict get $members $stop_x]] registers"
    lappend groups $group
  }
  return $groups
}

# Take the SRAM clock pins off the clock net, so that the tree builder does not put them on
# one macro tree with the tiles. Returns the SRAM instances.
proc top_detach_sram_clocks {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
  return $srams
}

# Registers that drive an instance's inputs, through buffers and inverters, in the order of their
# names. A database handle's text is a memory address, which differs from run to run, so an order
# by handles numbered the SRAM hold buffers differently in each run (runs/ninth_pass.rst).
proc top_input_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isSequential]} {
        dict set registers [$source getName] $source
        break
      }
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} break
      set net [[$source findITerm A] getNet]
    }
  }
  return [lmap name [lsort [dict keys $registers]] {dict get $registers $name}]
}

# Worst hold slack on an SRAM's inputs, in ps
proc top_sram_hold {sram} {
  set name [$sram getName]
  set slacks [lmap pin [get_pins [list $name/addr_in* $name/wd_in* $name/we_in $name/ce_in]] {get_property $pin slack_min}]
  return [tcl::mathfunc::min {*}$slacks]
}

# Hang each SRAM clock pin on the leaf net of the registers that launch into it, and clock those
# registers later by buffers until the SRAM's hold is met with the margin. The SRAM asks 50 ps of
# hold on every input, more than a register's clock to output at FF. A pin moved up the tree
# instead came out late as often as early, since the upper nets of the tree are long.
proc top_attach_sram_clocks {srams margin max_stages buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set groups {}
  foreach sram $srams {
    set leaves {}
    foreach register [top_input_registers $sram] {
      dict lappend leaves [[$register findITerm CLK] getNet] $register
    }
    if {![dict size $leaves]} {
      error "[$sram getName]: no registers found on its inputs"
    }
    set leaf [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
      -decreasing $leaves] 0]
    [$sram findITerm clk] connect $leaf
    dict set groups $sram $leaves
  }

  for {set stage 0} {1} {incr stage} {
    estimate_parasitics -placement
    set short {}
    foreach sram $srams {
      set hold [top_sram_hold $sram]
      puts [format "clock: %s with %d buffers ahead of its registers, hold slack %.1f ps" [$sram getName] $stage $hold]
      if {$hold < $margin} {
        lappend short $sram
      }
    }
    if {![llength $short] || $stage == $max_stages} break

    # One more buffer between each leaf net and the SRAM's registers on it
    foreach sram $short {
      set leaves {}
      dict for {net registers} [dict get $groups $sram] {
        set x 0
        set y 0
        foreach register $registers {
          lassign [$register getLocation] register_x register_y
          incr x $register_x
          incr y $register_y
        }
        set name "[$sram getName]_hold_$stage"
        regsub -all {[^A-Za-z0-9_]} $name _ name
        set index [llength $leaves]
        set delay [odb::dbInst_create $block $master ${name}_$index]
        $delay setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
        $delay setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block ${name}_${index}_clk]
        $delayed setSigType CLOCK
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $delayed
        foreach register $registers {
          [$register findITerm CLK] disconnect
          [$register findITerm CLK] connect $delayed
        }
        dict set leaves $delayed $registers
      }
      dict set groups $sram $leaves
    }
  }
}

# Clock pins of the top's own clk registers, SRAMs and tiles aside
proc top_register_clock_pins {} {
  set registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  return $registers
}

# Register clock pins in the tree below a net, through its buffers
proc top_group_clock_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Mean late arrival at the slow corner over pins, plus an offset, in ps
proc top_mean_arrival {pins offset} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [top_arrival $pin late]}]
  }
  return [expr {$sum / [llength $pins] + $offset}]
}

# Clock arrival at a pin in ps: latest of the slow corner, earliest of the fast one
proc top_arrival {pin kind} {
  return [get_property $pin [expr {$kind eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

proc top_range {pins kind} {
  set values [lmap pin $pins {top_arrival $pin $kind}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Insertion to the top's registers, the tile clock pins and the tile registers (pin plus the
# tile's latency), the spread of all three, and how far each SRAM leads its registers at FF
proc top_clock_report {file srams tile_latency} {
  set channel [open $file w]
  set registers [top_register_clock_pins]
  set clock_pin {}
  foreach pin $registers {
    dict set clock_pin [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
  }
  set tile_pins [get_pins u_tile*/clk]
  foreach kind {late early} corner {slow fast} {
    lassign [top_range $registers $kind] register_min register_max
    lassign [top_range $tile_pins $kind] tile_min tile_max
    set flat_min [expr {min($register_min, $tile_min + $tile_latency)}]
    set flat_max [expr {max($register_max, $tile_max + $tile_latency)}]
    puts $channel [format "%-4s %-5s %d top registers %.1f to %.1f ps, 12 tile pins %.1f to %.1f ps,\
      tile registers about %.1f to %.1f ps, spread %.1f ps" $corner $kind [llength $registers] \
      $register_min $register_max $tile_min $tile_max [expr {$tile_min + $tile_latency}] \
      [expr {$tile_max + $tile_latency}] [expr {$flat_max - $flat_min}]]
  }
  foreach sram $srams {
    set name [$sram getName]
    set launch [lmap register [top_input_registers $sram] {dict get $clock_pin [$register getName]}]
    lassign [top_range $launch early] launch_min launch_max
    set lead [expr {$launch_min - [top_arrival [get_pins $name/clk] early]}]
    puts $channel [format "fast %s clocked %.1f ps before the earliest of its %d registers" $name $lead [llength $launch]]
  }
  close $channel
  puts [exec cat $file]
}

# Clock sinks far from their driver: each register clock pin farther than max_um from its
# net's driver gets a buffer of its own beside it, so that the long wire ends on the buffer's
# input and the register's clock pin sees a short one
proc top_buffer_far_sinks {max_um buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] ok dx dy
    if {!$ok} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match *DFF* $master] && ![string match SDF* $master]} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} continue
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      if {$distance > $max_um} {
        lappend sinks [list [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]" \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance]
      }
    }
  }
  set count 0
  foreach sink $sinks {
    lassign $sink net pin x y distance
    puts [format "clock: %s is %.1f um from the driver of %s, and gets a buffer" $pin $distance $net]
    insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name clkbuf_far_$count -net_name clknet_far_$count
    incr count
  }
  return $count
}
