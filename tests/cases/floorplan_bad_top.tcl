# Bad input for scripts/check_floorplan.tcl: the placed top with tile 4 turned back to R0 (which
# also shifts it across its halo), in_valid on the north edge and chain 5 cut after its tile
read_db build/leveret_epc/2_place.odb
set block [ord::get_db_block]

set tile [$block findInst u_tile4]
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setPlacementStatus FIRM

set pin [lindex [[$block findBTerm in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set x [expr {[$die xMax] / 3}]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x [expr {[$die yMax] - 84}] [expr {$x + 24}] [$die yMax]

set net [[[$block findInst u_tile5] findITerm "scan_out\[3\]"] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    break
  }
}
write_db build/leveret_epc/floorplan_bad.odb
