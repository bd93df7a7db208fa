set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area_unit [expr {double($dbu) * $dbu}]
set report $::env(REPORTS_DIR)/3_place_summary.txt
set out [open $report w]

# TIMING
foreach {corner side} {slow max fast min} {
    tee -quiet -variable text [list report_checks -path_delay $side -scenes $corner -group_path_count 5 -format end]
    puts $out "worst $side paths per group at the $corner corner\n$text"
    set scene [sta::find_scene $corner]
    puts $out [format "worst %s slack at %s: %.1f ps, tns %.1f ps\n" $side $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
tee -quiet -variable text [list report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout capacitance slew} -digits 1]
puts $out "worst setup path per group at the slow corner\n$text"

# CELLS AND STRIP
# The strip spans the die above the partitions. Channels and side margins
# hold port buffers and repeaters and are not counted, as the floorplan
# defines utilization.
set core [$block getCoreArea]
set strip_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sce_part"} { set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}] }
}
set strip_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - $strip_bottom) / $area_unit}]
set counts {cells 0 taps 0 outside 0 strip_cells 0.0 strip_taps 0.0 strip_macros 0.0 L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[$master getArea] / $area_unit}]
    set in_strip [expr {([$box yMin] + [$box yMax]) / 2 >= $strip_bottom}]
    if {[$master isBlock]} {
        if {$in_strip} { dict set counts strip_macros [expr {[dict get $counts strip_macros] + $area}] }
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
        if {$in_strip} { dict set counts strip_taps [expr {[dict get $counts strip_taps] + $area}] }
        continue
    }
    dict incr counts cells
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
    dict incr counts $vt
    if {$in_strip} {
        dict set counts strip_cells [expr {[dict get $counts strip_cells] + $area}]
    } else {
        dict incr counts outside
    }
}
set used [expr {[dict get $counts strip_cells] + [dict get $counts strip_taps] + [dict get $counts strip_macros]}]
puts $out [format "cells %d (LVT %d, RVT %d, SLVT %d: %.1f%% SLVT), taps %d, %d cells in channels and margins" \
    [dict get $counts cells] [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}] [dict get $counts taps] [dict get $counts outside]]
puts $out [format "strip %.0f um2: cells %.0f, taps %.0f, macros %.0f um2, utilization %.1f%%" $strip_area \
    [dict get $counts strip_cells] [dict get $counts strip_taps] [dict get $counts strip_macros] [expr {100 * $used / $strip_area}]]

# PLACEMENT OF THE DATA FLOW
# Where the register groups of each spine and the main units landed, against
# the spine centres and the port pins they serve.
proc driving_flop {net} {
    foreach level {1 2 3 4} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || [[$driver getMaster] isBlock]} { return "" }
        if {[string match SDFH* [[$driver getMaster] getName]]} { return $driver }
        set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        if {$input eq "" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
foreach part [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "sce_part" ? $inst : [continue]} }]] {
    set box [$part getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set offsets {}
    foreach iterm [$part getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getBBox] yMax] < [$box yMax]} continue
        set flop [driving_flop [$iterm getNet]]
        if {$flop eq ""} continue
        lassign [$flop getLocation] x y
        lappend offsets [expr {abs($x / double($dbu) - $centre)}]
    }
    if {![llength $offsets]} continue
    set offsets [lsort -real $offsets]
    puts $out [format "%s spine at x %.1f: %d driving flops, median %.1f um and worst %.1f um from the centre" \
        [$part getName] $centre [llength $offsets] [lindex $offsets [expr {[llength $offsets] / 2}]] [lindex $offsets end]]
}
foreach unit {u_live u_replay u_correct u_outq u_regport u_sequencer} {
    set xs [lmap inst [$block getInsts] { expr {[string match "$unit.*" [$inst getName]] ? [lindex [$inst getLocation] 0] / double($dbu) : [continue]} }]
    if {![llength $xs]} continue
    set xs [lsort -real $xs]
    puts $out [format "%-12s %5d cells, x median %.1f um, middle half %.1f to %.1f um" $unit [llength $xs] \
        [lindex $xs [expr {[llength $xs] / 2}]] [lindex $xs [expr {[llength $xs] / 4}]] [lindex $xs [expr {3 * [llength $xs] / 4}]]]
}
close $out
utl::info FLW 891 "placement summary in $report"
puts [exec grep -E {^(cells|strip|g_spine|u_)} $report]
