# fails: FLW-0861
# The SRAM east of u_part1's spine moved 12 um west, 250 M5 pitches, so that
# its halo reaches over the east end of that spine.
set part [[$block findInst u_part1] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    if {[$box xMin] > [$part xMax] - 10000 && [$box xMin] < [$part xMax] + 60000} { set sram $inst }
}
$sram setPlacementStatus PLACED
$sram setLocation [expr {[[$sram getBBox] xMin] - 12000}] [[$sram getBBox] yMin]
$sram setPlacementStatus LOCKED
