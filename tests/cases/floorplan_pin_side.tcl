# fails: pins
# One pass-through input moved from the west edge to the north edge.
set port [$block findBTerm {fsbus_in_data[0]}]
foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
set pin [odb::dbBPin_create $port]
set layer [[[ord::get_db] getTech] findLayer M5]
set x [expr {[[$block getDieArea] xMax] / 2}]
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer $x [expr {$top - 192}] [expr {$x + 24}] $top
$pin setPlacementStatus PLACED
