# fails: banks
# A west-column bank turned to R0 in place, so its pins face the west edge.
foreach inst [$block getInsts] {
    if {[string match u_bank0* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
    }
}
