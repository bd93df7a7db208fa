source [file dirname [info script]]/checks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# BANKS
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    if {![regexp {u_bank([0-7])\M} [$inst getName] -> index]} {
        utl::error FLW 920 "bank [$inst getName] has no bank number"
    }
    dict set banks $index $inst
}
if {[dict size $banks] != 8} { utl::error FLW 921 "found [dict size $banks] of the 8 banks" }

# Bank origins sit on a common multiple of the row height and the M4 pitch, so
# that rows stay whole and the bank pins stay on M4 tracks.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m4_tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] origin count m4_pitch
set step $row_height
while {$step % $m4_pitch} { incr step $row_height }

set bank_width [[[dict get $banks 0] getMaster] getWidth]
set bank_height [[[dict get $banks 0] getMaster] getHeight]

# COLUMNS
# A column holds two parities of both buffers, south to north. The two banks of
# a parity are neighbours, so its splat adder serves both from one place.
# The kit puts every bank pin on the left edge: the east column stands in R0 and
# the west column mirrored, both flush with the core edge so that no short rows
# are left outside them.
set columns [dict create \
    west [list MY [$core xMin] {0 4 1 5}] \
    east [list R0 [expr {[$core xMax] - $bank_width}] {2 6 3 7}]]

# The column spans the core from its south to its north edge. The free height
# is shared evenly between the three gaps, and the middle one, where the
# pass-through crosses, takes what is left over on the grid.
set free [expr {[$core dy] - 4 * $bank_height}]
set pair_gap [expr {$free / 3 / $step * $step}]
set south [expr {[$core yMin] + ($step - [$core yMin] % $step) % $step}]
set north [expr {([$core yMax] - $bank_height) / $step * $step}]
set rows [list $south [expr {$south + $bank_height + $pair_gap}] \
    [expr {$north - $bank_height - $pair_gap}] $north]
set gap [expr {[lindex $rows 2] - [lindex $rows 1] - $bank_height}]
if {$gap < [ord::microns_to_dbu 9.0]} {
    utl::error FLW 922 "pass-through gap [ord::dbu_to_microns $gap] um is under 9 um"
}

dict for {side column} $columns {
    lassign $column orient x order
    foreach index $order y $rows {
        set inst [dict get $banks $index]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        utl::info FLW 923 [format "bank %d %s column %s at (%.3f, %.3f)" $index $side $orient \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}
utl::info FLW 924 [format "gaps %.2f um within a pair, %.2f um for the pass-through" \
    [ord::dbu_to_microns $pair_gap] [ord::dbu_to_microns $gap]]

sce_checks::macros
