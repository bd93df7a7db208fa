# FRAME-STORE PORT BUFFERS
# Each frame-store port has one buffer, and the port stands level with the
# outer partition's pass-through pin. Global placement spreads these buffers
# into the strip, so each wire would run up the side margin and back. They are
# put beside their ports here, and detailed placement takes the nearest free
# site in the margin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_right [[$block getDieArea] xMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set inset [ord::microns_to_dbu 0.5]

set moved 0
foreach bterm [$block getBTerms] {
    if {![string match fsbus_* [$bterm getName]]} continue
    set net [$bterm getNet]
    set buffers [lmap iterm [$net getITerms] {
        expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} {
        utl::error FLW 877 "[$bterm getName] has [llength [$net getITerms]] loads and [llength $buffers] buffers, expected one buffer"
    }
    set buffer [lindex $buffers 0]
    set port [$bterm getBBox]
    set y [expr {(([$port yMin] + [$port yMax]) / 2 / $row_height) * $row_height}]
    if {[$port xMin] < $die_right / 2} {
        set x $inset
    } else {
        set x [expr {$die_right - $inset - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
}
if {$moved != 544} { utl::error FLW 878 "$moved frame-store port buffers found, expected 544" }
utl::info FLW 876 "$moved frame-store port buffers moved beside their ports"
