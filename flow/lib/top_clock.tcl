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

# Registers that drive an instance's inputs, through buffers and inverters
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
        lappend registers $source
        break
      }
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} break
      set net [[$source findITerm A] getNet]
    }
  }
  return [lsort -unique $registers]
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
  set registers {}
  set clock_pin {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      lappend registers $pin
      dict set clock_pin [$inst getName] $pin
    }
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
