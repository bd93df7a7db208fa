read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale 4.0

# Drawn as SVG, 4 pixels a micron, north up: partitions and SRAMs in outline,
# the top's registers coloured by unit, other cells dark grey, taps light grey
# and signal pins black.
proc box {rect style} {
    upvar scale scale dbu dbu die die
    set x [expr {$scale * [$rect xMin] / $dbu}]
    set y [expr {$scale * ([$die yMax] - [$rect yMax]) / $dbu}]
    set w [expr {max($scale * ([$rect xMax] - [$rect xMin]) / $dbu, 0.5)}]
    set h [expr {max($scale * ([$rect yMax] - [$rect yMin]) / $dbu, 0.5)}]
    return [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" %s/>} $x $y $w $h $style]
}

set colours {u_live #d62728 u_replay #1f77b4 u_correct #9467bd u_outq #ff7f0e u_regport #2ca02c u_regfile #17becf
    u_sequencer #8c564b g_spine #e377c2}
set svg [open $::env(SCE_IMAGE_SVG) w]
puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">} \
    [expr {int($scale * [$die dx] / $dbu)}] [expr {int($scale * [$die dy] / $dbu)}]]
puts $svg [box $die {fill="white" stroke="black"}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set fill [expr {[$master getName] eq "sce_part" ? "#f4f4f4" : "#c8d8e8"}]
        puts $svg [box [$inst getBBox] "fill=\"$fill\" stroke=\"black\" stroke-width=\"2\""]
        continue
    }
    set colour #b0b0b0
    if {[$master getType] ne "CORE_WELLTAP"} {
        set colour #606060
        dict for {unit unit_colour} $colours {
            if {[string match "$unit*" [$inst getName]]} { set colour $unit_colour; break }
        }
    }
    puts $svg [box [$inst getBBox] "fill=\"$colour\""]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { puts $svg [box $shape {fill="black"}] }
    }
}
puts $svg "</svg>"
close $svg
