set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc micron {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { dict set found [$inst getName] $inst }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

# PARTITIONS
# West to east in instance order, all R0, on the south edge. Each stands on
# the top's M5 track grid (0.048 um), or its spine pins fall between tracks
# and some get no access point (DRT-0073). The pitch is 100 um within 0.024 um,
# so each partition still sees the same bumps.
set partitions [instances_of sce_part]
if {[llength $partitions] != 4} { utl::error FLW 831 "expected 4 sce_part instances, found [llength $partitions]" }
set m5_pitch [micron 0.048]
set index 0
foreach inst $partitions {
    $inst setOrient R0
    $inst setLocation [expr {round([micron [expr {3.0 + 100.0 * $index}]] / double($m5_pitch)) * $m5_pitch}] 0
    $inst setPlacementStatus LOCKED
    incr index
}

# ELASTIC-BUFFER SRAMS
# Upright and mirrored, so that their pins face east into the strip, and
# flush with the top row: the first at the west end of the die, the others
# centred above the three channels. Turned, they would fit a lower strip, but
# the routing trial found none of their M4 pins reachable that way. Each is
# snapped so that its pins sit on M4 tracks.
set ebufs [instances_of fakeram_256x64]
if {[llength $ebufs] != 4} { utl::error FLW 833 "expected 4 fakeram_256x64 instances, found [llength $ebufs]" }
set m4_pitch [micron 0.048]
foreach inst $ebufs centre {{} 100.0 200.0 300.0} {
    set master [$inst getMaster]
    if {$centre eq ""} {
        set x [$core xMin]
    } else {
        set x [expr {[micron $centre] - [$master getWidth] / 2}]
    }
    set y [expr {([$core yMax] - [$master getHeight]) / $m4_pitch * $m4_pitch}]
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}

foreach inst [concat $partitions $ebufs] {
    set box [$inst getBBox]
    utl::info FLW 835 [format "%-28s %-15s %4s at %7.2f %7.2f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

source $::env(SCE_SCRIPTS)/sce_macro_check.tcl
