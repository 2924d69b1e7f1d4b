# Bad input for scripts/check_floorplan.tcl: the placed tile with its clock pin on the
# south edge and one scan flop put back to a plain flop, off its chain
read_db build/epc_tile/2_place.odb
set block [ord::get_db_block]

set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set left [$box xMin]
set right [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $left 0 $right $height

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    break
  }
}
write_db build/epc_tile/floorplan_bad.odb
