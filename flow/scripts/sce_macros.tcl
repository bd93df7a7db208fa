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

# SPINES
# The signal pins on a partition's north edge route north into the strip.
# Their span on each partition, west to east, leaves the stretches of the
# strip that no spine reaches.
set spans {}
foreach inst $partitions {
    set top [[$inst getBBox] yMax]
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set rect [$iterm getBBox]
        if {[$rect yMax] < $top} continue
        lappend xs [$rect xMin] [$rect xMax]
    }
    if {![llength $xs]} { utl::error FLW 832 "[$inst getName] has no pins on its north edge" }
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set stretches {}
set west [$core xMin]
foreach span $spans {
    lappend stretches [list $west [lindex $span 0]]
    set west [lindex $span 1]
}
lappend stretches [list $west [$core xMax]]

# ELASTIC-BUFFER SRAMS
# Turned R90, so that they fit a low strip with their pins facing south,
# and flush with the top row. Each stands alone in a stretch clear of the
# spines, macro 0 at the die's west end beside the live port and the others
# in the next stretches east, above the channels, in the middle of their
# stretch. Each is snapped east until its pin centres sit on M5 tracks, where
# the access hook lands them.
set ebufs [instances_of fakeram_256x64]
if {[llength $ebufs] != 4} { utl::error FLW 833 "expected 4 fakeram_256x64 instances, found [llength $ebufs]" }
set halo [micron [lindex $::env(SCE_MACRO_HALO) 0]]
set length [expr {[[[lindex $ebufs 0] getMaster] getHeight] + 2 * $halo}]
set room [lmap stretch $stretches { expr {[lindex $stretch 1] - [lindex $stretch 0] >= $length ? $stretch : [continue]} }]
if {[llength $room] < [llength $ebufs]} {
    utl::error FLW 834 [format "%d stretches clear of the spines hold a turned SRAM (%.2f um with halos), %d needed" \
        [llength $room] [expr {double($length) / $dbu}] [llength $ebufs]]
}
set m5_offset [micron 0.012]
foreach inst $ebufs stretch [lrange $room 0 [llength $ebufs]-1] {
    lassign $stretch west east
    set master [$inst getMaster]
    if {$west == [$core xMin]} {
        set x $west
    } else {
        set x [expr {($west + $east - [$master getHeight]) / 2}]
    }
    $inst setOrient R90
    $inst setLocation $x 0
    set pin [[$inst findITerm {rd_out[0]}] getBBox]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set x [expr {$x + (($m5_offset - $centre) % $m5_pitch + $m5_pitch) % $m5_pitch}]
    set y [expr {([$core yMax] - [$master getWidth]) / $m5_pitch * $m5_pitch}]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}

foreach inst [concat $partitions $ebufs] {
    set box [$inst getBBox]
    utl::info FLW 835 [format "%-28s %-15s %4s at %7.2f %7.2f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

source $::env(SCE_SCRIPTS)/sce_macro_check.tcl
