# SLVT share of a level's standard cells: LEVEL names it, CHECK_DB may point at another database
proc fail {message} {
  puts "slvt_share: FAIL $message"
  exit 1
}

set limit 35.0
if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {epc_tile leveret_epc}} {
  fail "LEVEL must be epc_tile or leveret_epc"
}
set level $::env(LEVEL)

# Latest database of the level unless one is given, read from a copy
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database ""
  foreach stage {final 4_route 3_cts 2_place} {
    if {[file exists build/$level/$stage.odb]} {
      set database build/$level/$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  fail "no database of $level"
}
file mkdir build/checks/slvt
set copy build/checks/slvt/$level.odb
file copy -force $database $copy
read_db $copy
file delete $copy

# Count by flavour. Fill, taps and decaps are left out, and the tiles and SRAMs are blocks.
set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavour
}
if {[llength $unknown]} {
  fail "$level: [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  fail "$level: no standard cells in $database"
}
set slvt [dict get $counts SL]
set share [expr {100.0 * $slvt / $total}]
set stage [expr {[file tail $database] eq "final.odb" ? "routed" : "not routed"}]
set figures [format "%s %d of %d standard cells SLVT (%.2f%%, limit %.0f%%), LVT %d, RVT %d, from %s (%s)" \
  $level $slvt $total $share $limit [dict get $counts L] [dict get $counts R] $database $stage]
if {$share > $limit} {
  fail $figures
}
puts "slvt_share: PASS $figures"
