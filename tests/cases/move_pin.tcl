# A copy of the placed database with one DAT-in pin moved over tag 0, on which the port-side check must fail
read_db $::env(BUILD_DIR)/2_place.odb
set block [ord::get_db_block]
set tag0 [[$block findInst u_bank0.u_tag.u_ram] getBBox]
set bterm [$block findBTerm {datin_flit[0]}]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set x [expr {([$tag0 xMin] + [$tag0 xMax]) / 2}]
set layer [$box getTechLayer]
set y0 [$box yMin]
set y1 [$box yMax]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x $y0 [expr {$x + $width}] $y1
$pin setPlacementStatus FIRM
write_db $::env(BUILD_DIR)/moved_pin.odb
