source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
source $::env(SCE_PART_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

proc sce_vt_figures {when} {
    set lines {}
    foreach corner $::env(CORNERS) {
        lappend lines [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $when $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
    puts [join $lines "\n"]
    return $lines
}
set lines [sce_vt_figures "routed ECO"]

# SLVT ON LATE DATA PATHS
# The ECO's wires stand, so the last setup misses are met by swapping the
# cells of each late data path to their SLVT twins, which keep the footprint,
# pins and wires. Paths within 5 ps of zero at the slow corner are taken, a
# round at a time, until none is left or a round swaps nothing.
# The clock tree stays as built: the top's tree is balanced to the
# partition's insertion delay, so no cell that drives a clock net is swapped.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}
set swapped [dict create]
for {set round 1} {$round <= 4} {incr round} {
    set late [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 5.0]
    if {![llength $late]} break
    set count 0
    foreach path_end $late {
        foreach pin [lrange [[$path_end path] pins] 1 end] {
            if {[catch {[sta::sta_to_db_pin $pin] getInst} inst]} continue
            if {[dict exists $swapped [$inst getName]]} continue
            set clock_driver 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
                    set clock_driver 1
                }
            }
            if {$clock_driver} continue
            set master [[$inst getMaster] getName]
            if {[regexp {^(ICG|TAP|FILL|DECAP)} $master]} continue
            set twin [[ord::get_db] findMaster [regsub {_(L|R)$} $master _SL]]
            if {$twin eq "NULL" || [$twin getName] eq $master} continue
            $inst swapMaster $twin
            dict set swapped [$inst getName] $master
            incr count
        }
    }
    utl::info FLW 970 "round $round: $count cells on [llength $late] late paths swapped to SLVT"
    if {!$count} break
}
lappend lines "[dict size $swapped] cells swapped to SLVT"
lappend lines {*}[sce_vt_figures "after the swaps"]

write_db $::env(RESULTS_DIR)/5_5_vt.odb
set summary [open $::env(REPORTS_DIR)/5_5_vt.rpt w]
puts $summary [join $lines "\n"]
dict for {name master} $swapped {
    puts $summary "$name $master"
}
close $summary
