# fails: FLW-0861
# The SRAM above the middle channel stands upright again, mirrored as in the
# floorplan of release 1.0, with its lower left corner where it was.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    if {[$box xMin] > 190000 && [$box xMin] < 260000} { set sram $inst }
}
set corner [list [[$sram getBBox] xMin] [[$sram getBBox] yMin]]
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setLocation {*}$corner
$sram setPlacementStatus LOCKED
