set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Track positions of a layer along one axis, clear of the layer's supply straps
# and of the given intervals, at least two tracks apart.
proc sce_free_tracks {layer_name axis blocked} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] first count pitch
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]

    set intervals {}
    foreach {low high} $blocked {
        lappend intervals [expr {$low - $clearance}] [expr {$high + $clearance}]
    }
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
                if {$axis eq "x"} {
                    lappend intervals [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]
                } else {
                    lappend intervals [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]
                }
            }
        }
    }

    set tracks {}
    set last -1000000000
    for {set index 0} {$index < $count} {incr index} {
        set position [expr {$first + $index * $pitch}]
        if {$position - $last < 2 * $pitch} continue
        set free 1
        foreach {low high} $intervals {
            if {$position > $low && $position < $high} { set free 0; break }
        }
        if {$free} {
            lappend tracks $position
            set last $position
        }
    }
    return $tracks
}

proc sce_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
        }
        if {![llength $found]} { utl::error FLW 930 "no port matches $pattern" }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# The count positions nearest the middle, in ascending order.
proc sce_nearest {positions middle count} {
    set ranked [lsort -integer -index 0 [lmap position $positions {
        list [expr {abs([lindex $position 0] - $middle)}] $position
    }]]
    return [lsort -integer -index 0 [lmap entry [lrange $ranked 0 [expr {$count - 1}]] { lindex $entry 1 }]]
}

# SPINE
# Spine pins sit on M5 in the middle of the north edge, grouped by interface
# with the clocks near the centre.
set spine [sce_ports {splat_* psum_* core_clk core_rst_n fab_clk fab_rst_n slice_* cbus_* ctl_* scan_*}]
set candidates [sce_nearest [sce_free_tracks M5 x {}] [expr {([$die xMin] + [$die xMax]) / 2}] [llength $spine]]
if {[llength $candidates] < [llength $spine]} { utl::error FLW 931 "north edge has too few M5 tracks" }

set m5 [$tech findLayer M5]
set length 0.192
set top [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]
foreach name $spine x $candidates {
    place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $x] $top] \
        -pin_size [list [ord::dbu_to_microns [$m5 getWidth]] $length] -force_to_die_boundary
}

# PASS-THROUGH
# Both edges use the same tracks at mid-height, on M4 through the gap between
# the banks and on M6 between the supply straps, so bit k of fsbus_in and of
# fsbus_out sit at the same height. M4 cannot pass a bank, so bank rows are
# kept clear for it.
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [expr {[[$inst getBBox] yMin] - $halo}] [expr {[[$inst getBBox] yMax] + $halo}]
    }
}
set inputs [sce_ports {fsbus_in_data* fsbus_in_ctrl*}]
set outputs [sce_ports {fsbus_out_data* fsbus_out_ctrl*}]
if {[llength $inputs] != [llength $outputs]} { utl::error FLW 932 "pass-through widths differ" }

set candidates {}
foreach y [sce_free_tracks M4 y $banks] { lappend candidates [list $y M4] }
foreach y [sce_free_tracks M6 y {}] { lappend candidates [list $y M6] }
set candidates [sce_nearest $candidates [expr {([$die yMin] + [$die yMax]) / 2}] [llength $inputs]]
if {[llength $candidates] < [llength $inputs]} { utl::error FLW 933 "side edges have too few tracks" }

set west [expr {[ord::dbu_to_microns [$die xMin]] + $length / 2}]
set east [expr {[ord::dbu_to_microns [$die xMax]] - $length / 2}]
foreach input $inputs output $outputs slot $candidates {
    lassign $slot y layer_name
    set size [list $length [ord::dbu_to_microns [[$tech findLayer $layer_name] getWidth]]]
    set height [ord::dbu_to_microns $y]
    place_pin -pin_name $input -layer $layer_name -location [list $west $height] -pin_size $size -force_to_die_boundary
    place_pin -pin_name $output -layer $layer_name -location [list $east $height] -pin_size $size -force_to_die_boundary
}

# A port that neither list names would be left to the flow's pin placer.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 935 "port [$bterm getName] has no place on the die edge"
    }
}

utl::info FLW 934 [format "%d spine pins, %d pass-through pairs from %.2f to %.2f um" [llength $spine] \
    [llength $inputs] [ord::dbu_to_microns [lindex $candidates 0 0]] [ord::dbu_to_microns [lindex $candidates end 0]]]

source [file dirname [info script]]/checks.tcl
sce_checks::supplies unplaced
