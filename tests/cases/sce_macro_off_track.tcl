# fails: FLW-0861
# The west SRAM moved 24 nm east, half an M5 pitch, so that its pin centres
# fall between the tracks.
set sram {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {$sram eq "" || [[$inst getBBox] xMin] < [[$sram getBBox] xMin]} { set sram $inst }
}
$sram setPlacementStatus PLACED
$sram setLocation [expr {[[$sram getBBox] xMin] + 24}] [[$sram getBBox] yMin]
$sram setPlacementStatus LOCKED
