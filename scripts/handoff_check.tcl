# Hand-off views read back, the top's stream ports timed flat, or port slacks under one SDC
# (run by scripts/handoff_check.py)
set part $::env(PART)
set folder $::env(HANDOFF_DIR)
source flow/lib/kit.tcl
suppress_msg 1212
suppress_msg 1111

if {$part eq "views"} {
  set level $::env(LEVEL)
  set tool [expr {[info commands ::ord::get_db] ne "" ? "openroad" : "sta"}]

  # Abstract, in OpenROAD only
  if {$tool eq "openroad"} {
    read_lef $::kit_tech_lef
    read_lef $folder/$level.lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      puts "views: $folder/$level.lef has no macro $level"
      exit 1
    }
    foreach term [$master getMTerms] {
      set shapes 0
      foreach pin [$term getMPins] {
        incr shapes [llength [$pin getGeometry]]
      }
      puts "lef [$term getName] [$term getIoType] [$term getSigType] $shapes"
    }
  }

  # Liberty, one corner each
  set corners {slow typical fast}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $folder/${level}_$corner.lib
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {![llength $cell]} {
      puts "views: $folder/${level}_$corner.lib has no cell $level"
      exit 1
    }
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_bus]} {
        set members {}
        set iterator [$port member_iterator]
        while {[$iterator has_next]} {
          lappend members [[$iterator next] name]
        }
        $iterator finish
        puts "bus $corner [$port name] [get_property $port direction] [lindex $members 0] [lindex $members end] [llength $members]"
      } else {
        puts "lib $corner [$port name] [get_property $port direction]"
      }
    }
    $ports finish
  }
  puts "views: $tool read $level"
  exit 0
}

# Worst setup and hold slack of every port of one level at one corner, under one SDC, with the
# tiles of the top as their Liberty views. The flow's SDC is read in OpenROAD with the abstracts,
# because its mean clock arrival leaves out the macros, and only OpenROAD tells them apart.
if {$part eq "sdc"} {
  set level $::env(LEVEL)
  set corner $::env(CORNER)
  set sdc $::env(SDC)
  set tile_folder $::env(TILE_DIR)
  set tool [expr {[info commands ::ord::get_db] ne "" ? "openroad" : "sta"}]

  # Netlist, Liberty and abstracts
  if {$tool eq "openroad"} {
    read_lef $::kit_tech_lef
    foreach lef $::kit_cell_lefs {
      read_lef $lef
    }
    if {$level eq "leveret_epc"} {
      read_lef $::kit_dir/lef/fakeram_256x64.lef
      read_lef $tile_folder/epc_tile.lef
    }
  }
  source scripts/handoff_liberty.tcl
  set libs [handoff_liberty $::kit_corner($corner)]
  if {$level eq "leveret_epc"} {
    lappend libs $::kit_dir/lib/NLDM/fakeram_256x64.lib $tile_folder/epc_tile_$corner.lib
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $folder/$level.v
  sta::redirect_string_begin
  set failed [catch {link_design $level} linked]
  set output [sta::redirect_string_end]
  if {$failed || $linked eq "0"} {
    puts $output
    puts "sdc: $level does not link"
    exit 1
  }
  foreach {line module} [regexp -all -inline -line {module (\S+) not found} $output] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
      puts "sdc: no timing model for $module"
      exit 1
    }
  }

  # Parasitics
  sta::redirect_string_begin
  set failed [catch {read_spef $folder/${level}_$corner.spef} read]
  set output [sta::redirect_string_end]
  if {$failed || !$read || [regexp -line {^\[?(Warning|WARNING).* not found} $output]} {
    puts $output
    puts "sdc: $folder/${level}_$corner.spef not read"
    exit 1
  }

  # Constraints, with clocks propagated and the checks that sign-off adds. Any warning while the
  # file is read stops the check, so that a line the reader skips is not taken as read.
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set output [sta::redirect_string_end]
  if {$failed || [regexp -line {^\[?(Warning|WARNING|Error|ERROR)} $output]} {
    puts $output
    puts "sdc: $sdc not read: $message"
    exit 1
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  puts "sdc: $tool read $sdc"

  # A port without a figure says whether it is a clock source or held constant by case analysis
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {check side} {setup max hold min} {
      set slack none
      foreach end [find_timing_paths $option $port -path_delay $side] {
        set value [sta::time_sta_ui [$end slack]]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      if {$slack ne "none"} {
        set slack [format %.4f $slack]
        set reason timed
      } elseif {$name in $clock_ports} {
        set reason clock
      } elseif {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
        set reason constant
      } else {
        set reason untimed
      }
      puts "slack $name $check $slack $reason"
    }
  }
  puts "sdc: done"
  exit 0
}

# Flat top at SS: top and tile netlists, SPEF per copy, the handed-off func SDC of SS
set tile_folder $::env(TILE_DIR)
set sram_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
foreach lib [concat [kit_liberty SS] [list $sram_lib]] {
  read_liberty $lib
}
read_verilog $tile_folder/epc_tile.v
read_verilog $folder/leveret_epc.v
sta::redirect_string_begin
set linked [link_design leveret_epc]
set output [sta::redirect_string_end]
if {!$linked} {
  puts $output
  puts "flat: leveret_epc does not link"
  exit 1
}

# Only taps, fill and decaps may stay black boxes
foreach {line module} [regexp -all -inline -line {module (\S+) not found} $output] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    puts "flat: no timing model for $module"
    exit 1
  }
}
set tiles [lsort -dictionary [lmap tile [get_cells u_tile*] {get_full_name $tile}]]
if {[llength $tiles] != 12} {
  puts "flat: [llength $tiles] tile instances, expected 12"
  exit 1
}

# The top's SPEF goes first, since OpenSTA joins a boundary net only when the tile's SPEF follows.
# Each net is reduced as it is read, which keeps the flat top under 8 GB (9 GB unreduced).
sta::redirect_string_begin
set read [read_spef -reduce $folder/leveret_epc_slow.spef]
foreach tile $tiles {
  set read [expr {$read && [read_spef -reduce -path $tile $tile_folder/epc_tile_slow.spef]}]
}
set output [sta::redirect_string_end]
set lost [llength [regexp -all -inline -line {^Warning.* not found\.$} $output]]
if {!$read || $lost} {
  puts $output
  puts "flat: parasitics not read ($lost nodes not found)"
  exit 1
}

# The views were written with the clock ports undriven, so the flat top is too
set ::views_undriven_clock 1
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $folder/leveret_epc_slow.func.sdc} message]
set output [sta::redirect_string_end]
if {$failed || [regexp -line {^\[?(Warning|WARNING)[^\n]*not found} $output]} {
  puts $output
  puts "flat: $folder/leveret_epc_slow.func.sdc not read: $message"
  exit 1
}
set_propagated_clock [all_clocks]

set inputs {}
set outputs {}
foreach port [get_ports {in_* out_*}] {
  if {[get_property $port direction] eq "input"} {
    lappend inputs [get_full_name $port]
  } else {
    lappend outputs [get_full_name $port]
  }
}
puts "flat: [llength $inputs] stream inputs, [llength $outputs] stream outputs"

# Worst path end of a search, or none
proc worst {ends} {
  set found {}
  foreach end $ends {
    if {$found eq "" || [$end slack] < [$found slack]} {
      set found $end
    }
  }
  return $found
}

# A pass with the derates of the constraints and one without, since the timing model is written
# without them. A path end is read before the next search, which frees it.
set figures {}
foreach pass {derated nominal} {
  if {$pass eq "nominal"} {
    unset_timing_derate
  }
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach {kind side} {setup max hold min} {
        set end [worst [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side]]
        if {$end eq ""} {
          puts "flat: no $side path from $port ($edge)"
          exit 1
        }
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set margin [sta::time_sta_ui [$end margin]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        sta::redirect_string_begin
        report_checks -${edge}_from [get_ports $port] -path_delay $side -format full -digits 4
        set report [sta::redirect_string_end]
        if {![regexp -line {^\s*\S+\s+(-?[0-9.]+)\s+[v^]?\s*input external delay} $report -> external]} {
          puts $report
          puts "flat: no input external delay on the $side path from $port"
          exit 1
        }
        set delay [expr {$arrival - $external}]
        if {$kind eq "setup"} {
          dict set figures $port $kind $edge $pass [expr {$delay + $margin - $latency}]
        } else {
          dict set figures $port $kind $edge $pass [expr {$latency + $margin - $delay}]
        }
      }
    }
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      set end [worst [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]]
      if {$end eq ""} {
        puts "flat: no path to $port ($edge)"
        exit 1
      }
      dict set figures $port arrival $edge $pass [sta::time_sta_ui [$end data_arrival_time]]
    }
  }
}

dict for {port kinds} $figures {
  dict for {kind edges} $kinds {
    dict for {edge passes} $edges {
      puts [format "flat %s %s %s %.3f %.3f" $port $kind $edge [dict get $passes nominal] [dict get $passes derated]]
    }
  }
}
puts "flat: done"
