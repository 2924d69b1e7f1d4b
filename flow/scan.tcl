# Mux-D scan for ASAP7: DFFHQN flops become SDFH, then chains are stitched by location

# Swap every flop that synthesis inferred for its SDFH twin of the same drive and flavour.
# Inferred flops carry Yosys's cell type in their names ($_DFF_P_ and the like). Kit flops that
# the RTL instantiates (synchronizers) have plain names, keep their masters and stay off the chains.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive flavour]} continue
    set name [$inst getName]
    if {![string match {*$_*} $name]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "scan: no SDFHx${drive} for [$old_master getName]"
    }

    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for SDFH"
  return $swapped
}

# Scan flops in a serpentine over the placement: bands four cell rows high, taken alternately
# west to east and back, so that neighbours in a chain are neighbours on the die.
proc scan_order {flops} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / ($row_height * 4)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Drive a scan output port from a chain's last net. Synthesis left a tie cell on it, which goes.
proc scan_drive_port {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  $bterm disconnect
  $bterm connect $net
  if {[llength [$old getITerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# Stitch every SDFH into the given number of chains of equal length (within one flop).
# Chain i runs from scan_in[i] to scan_out[i]; scan_en drives every SE.
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "scan: $count scan flops for $chains chains"
  }
  set enable [[$block findBTerm scan_en] getNet]
  set ordered [scan_order $flops]

  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop [lrange $ordered $start [expr {$start + $length - 1}]] {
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
    scan_drive_port $block "scan_out\[$chain\]" $previous
    puts "scan: chain $chain has $length flops"
    incr start $length
  }
}
