set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(SCE_SCRIPTS)/sce_supply_check.tcl

# GRID
foreach net {VDD VSS} {
    check_power_grid -net $net
}
utl::info FLW 852 "supply pins connected and both grids in one piece"

# BUMPS
# A 50 um grid of 16 um pads on M9, VDD and VSS alternating in both
# directions, so that each partition on its 100 um pitch sees the same bumps.
# Each pad feeds the M9 straps of its net under it, which are written as
# points for sign-off and as a source file for the drop estimate.
set die [$block getDieArea]
set pitch 50.0
set pad 16.0
set sources {VDD {} VSS {}}
set pads {VDD {} VSS {}}
set column 0
for {set x [expr {$pitch / 2}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
    set row 0
    for {set y [expr {$pitch / 2}]} {$y + $pad / 2 <= [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        dict lappend pads $net [list $x $y]
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                set centre [format %.3f [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]]
                if {abs($centre - $x) <= $pad / 2} { dict set straps $centre 1 }
            }
        }
        foreach centre [lsort -real [dict keys $straps]] {
            foreach offset {-6.0 0.0 6.0} {
                dict lappend sources $net [list M9 $centre [format %.3f [expr {$y + $offset}]]]
            }
        }
        incr row
    }
    incr column
}

file mkdir $::env(REPORTS_DIR)
set toml [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
    if {![llength [dict get $sources $net]]} { utl::error FLW 853 "no M9 strap of $net lies under its bumps" }
    set points [lmap point [dict get $sources $net] { format {["%s", %s, %s]} {*}$point }]
    puts $toml "sources.$net = \[[join $points {, }]\]"
    set vsrc [open $::env(REPORTS_DIR)/bumps_$net.loc w]
    foreach centre [dict get $pads $net] { puts $vsrc [format "%.3f,%.3f,%.1f,%s" {*}$centre $pad [expr {$net eq "VDD" ? 0.63 : 0.0}]] }
    close $vsrc
    utl::info FLW 854 "$net: [llength [dict get $pads $net]] bumps, [llength [dict get $sources $net]] source points"
}
close $toml
