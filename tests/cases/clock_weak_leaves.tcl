# Bad input for clock_insertion.tcl: the tile's tree with the leaf buffers of its east half made weak
read_db build/epc_tile/3_cts.odb
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [lindex [$inst getLocation] 0] < $middle} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set leaf 1
  foreach sink [[$output getNet] getITerms] {
    if {[$sink isInputSignal] && [string match clkbuf* [[$sink getInst] getName]]} {
      set leaf 0
    }
  }
  if {$leaf && [$inst swapMaster $weak]} {
    incr swapped
  }
}
puts "clock_weak_leaves: $swapped leaf buffers made BUFx2"
file mkdir build/checks/clock
write_db build/checks/clock/epc_tile_bad.odb
