set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr {round([lindex $::env(SCE_MACRO_HALO) 0] * $dbu)}]

# MACRO LEGALITY
# Every block instance is fixed, inside the die and clear of every other, and
# the partitions share one orientation. The database unit is the kit's
# manufacturing grid, so every location is on it.
set faults {}
set macros {}
set orients {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "$name reaches outside the die"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "sce_part"} { dict set orients [$inst getOrient] 1 }
}
if {[dict size $orients] != 1} { lappend faults "partitions in [dict size $orients] orientations" }

# SPINE KEEP-OUT
# No SRAM, halo included, may stand over the signal pins on a partition's
# north edge, which route north into the strip.
foreach part $macros {
    if {[[$part getMaster] getName] ne "sce_part"} continue
    set top [[$part getBBox] yMax]
    set low {}
    set high {}
    foreach iterm [$part getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set rect [$iterm getBBox]
        if {[$rect yMax] < $top} continue
        lappend low [$rect xMin]
        lappend high [$rect xMax]
    }
    if {![llength $low]} { lappend faults "[$part getName] has no pins on its north edge"; continue }
    set low [tcl::mathfunc::min {*}$low]
    set high [tcl::mathfunc::max {*}$high]
    foreach sram $macros {
        if {[[$sram getMaster] getName] eq "sce_part"} continue
        set box [$sram getBBox]
        if {[$box xMax] + $halo > $low && [$box xMin] - $halo < $high} {
            lappend faults [format "%s (x %.2f to %.2f) stands over the spine of %s (x %.2f to %.2f)" \
                [$sram getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                [$part getName] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
        }
    }
}
if {[llength $faults]} {
    puts [join $faults "\n"]
    utl::error FLW 861 "[llength $faults] macro placement faults"
}
utl::info FLW 862 "[llength $macros] macros fixed, inside the die, apart and clear of the spines"
