source [file dirname [info script]]/checks.tcl

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/4_cts_summary.rpt

# BANK CLOCK PINS
# A bank may only go on a leaf that its own clock reaches through buffers
# alone, never behind a clock gate. Of those, it takes the leaf whose driver is
# nearest its clock pin. Leaves that feed clock gates count too: the leaves of
# the few ungated registers lie up to 160 um from a bank, and that bare wire
# alone cost 290 ps.
proc sce_ungated_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} { incr sinks }
            if {[regexp {^(BUF|INV)x} [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

foreach {name clock} $::sce_bank_clocks {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach net [sce_ungated_leaves [$block findNet $clock]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { utl::error FLW 961 "no register leaf of $clock for $name" }
    $pin connect $best
    utl::info FLW 962 [format "%s on %s, driver %.1f um away" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# PORT BUDGETS FROM THE TREE
# The budgets count from the mean clock arrival at the registers, which exists
# only once the tree is built, so the constraints are read again here. The flow
# has unset SDC_FILE by now, hence a variable of our own.
set ::clock_tree_built 1
source $::env(SCE_PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sce_checks::constraints

# REPAIR
# Setup first, then hold, at both corners. The bank inputs need about 50 ps of hold.
set before [llength [$block getInsts]]
repair_timing_helper -setup
set after_setup [llength [$block getInsts]]
repair_timing_helper -hold
set hold_buffers [expr {[llength [$block getInsts]] - $after_setup}]
detailed_placement
if {[catch {check_placement -verbose} message]} { utl::error FLW 963 "placement is not legal: $message" }
estimate_parasitics -placement

# TREE
set tree_buffers 0
set dummy_loads 0
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} { incr tree_buffers }
    if {[string match clkload* [$inst getName]]} { incr dummy_loads }
}
set lines [list "clock tree buffers $tree_buffers, dummy loads $dummy_loads" \
    "cells added by setup repair [expr {$after_setup - $before}], hold buffers $hold_buffers"]
foreach corner {slow fast} {
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps (propagated clocks)" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
set summary [open $report w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]

# REPORTS
report_clock_latency -scenes slow >> $report
report_clock_skew -setup -scenes slow >> $report
report_checks -path_delay min -scenes fast -to [get_pins -of_objects [get_cells u_bank*.u_ram] -filter direction==input] \
    -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint -format full_clock >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -format full_clock >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -format full_clock >> $report
