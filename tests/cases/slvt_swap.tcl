# Bad input for slvt_share.tcl: the tile's placement with 40% of its cells moved to SLVT twins
read_db build/epc_tile/2_place.odb
set db [ord::get_db]
set moved 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr count
  if {$count % 5 >= 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr moved
  }
}
puts "slvt_swap: $moved cells moved to SLVT"
file mkdir build/checks/slvt
write_db build/checks/slvt/epc_tile_bad.odb
