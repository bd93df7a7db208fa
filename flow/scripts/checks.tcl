# ORFS sources hooks inside a procedure, so these live in a namespace of their own.
namespace eval sce_checks {}

# Every macro placed and fixed, inside the core, on the manufacturing grid and
# clear of every other macro.
proc sce_checks::macros {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {![llength $boxes]} { lappend faults "no macro found" }
    if {[llength $faults]} { utl::error FLW 910 "illegal macro: [join $faults {; }]" }
    utl::info FLW 911 "[expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin on a supply net, after global_connect, and a grid that
# reaches each instance. Until detailed placement has put the cells on rows,
# the grid can only be judged against fixed instances.
proc sce_checks::supplies {{stage legal}} {
    global_connect
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        utl::error FLW 912 "[llength $open] supply pins unconnected: [join [lrange $open 0 9] {, }]"
    }
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL"} { utl::error FLW 913 "supply net $net missing" }
        check_power_grid -net $net {*}[expr {$stage eq "legal" ? "" : "-floorplanning"}]
    }
    utl::info FLW 914 "supply pins connected, grid checked"
}

# check_setup must be clean: every endpoint constrained, every port with a
# budget, every register clocked, no loop.
proc sce_checks::constraints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -no_input_delay -no_output_delay -loops -generated_clocks
    set report [string trim [sta::redirect_string_end]]
    if {$report ne ""} {
        puts $report
        utl::error FLW 915 "check_setup is not clean"
    }
    utl::info FLW 916 "check_setup clean"
}
