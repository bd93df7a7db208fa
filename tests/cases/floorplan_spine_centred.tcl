# fails: pins
# Every spine pin moved 20 um west, back towards the middle of the north edge.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [string match fsbus_* [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set rect [list [expr {[$box xMin] - 20000}] [$box yMin] [expr {[$box xMax] - 20000}] [$box yMax]]
            odb::dbBox_destroy $box
            odb::dbBox_create $pin $layer {*}$rect
        }
    }
}
