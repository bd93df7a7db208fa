source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/checks.tcl
namespace eval sce_eco {}

# A round reads the database and SPEF of the stage before it and writes its
# own under its stem: 5_4_eco after routing, 5_5_eco after the first round.
set stem $::env(SCE_ECO_STEM)
load_design $::env(SCE_ECO_INPUT).odb 5_route.sdc
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/$stem.rpt
set lines {}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(SCE_PART_SDC)
set_propagated_clock [all_clocks]
sce_checks::constraints

proc sce_eco::figures {when} {
    set lines {}
    foreach corner $::env(CORNERS) {
        lappend lines [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $when $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
    lappend lines [format "%s: %d slew, %d capacitance violations" $when \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts [join $lines "\n"]
    return $lines
}

# Master, place and connections of every instance, to find what repair changed
proc sce_eco::layout_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $state
}

# PARASITICS OF THE ROUTED DATABASE
# Extraction rewrites the wires of the database that it runs on, which left
# the detailed router with shorts all over the block. The routed database is
# therefore extracted in a session of its own (eco_rcx.tcl).
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(SCE_ECO_SPEF)
}
lappend lines {*}[sce_eco::figures "routed"]
report_check_types -max_slew -max_capacitance -violators

# INCREMENTAL SETUP
# The guides of the routed database are loaded into the global router, so
# that repair estimates each net it changes on its own global route while
# every other net keeps its extracted parasitics.
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
if {![grt::have_routes]} { utl::error FLW 980 "the routed database holds no route guides" }
global_route -start_incremental
est::set_parasitics_src global_routing

# CLOCK TREE HELD
# Clock nets and the buffers that drive them stay as built, because the tree
# meets sign-off's clock-pin slew with under 1 ps to spare. Flip-flops and
# clock gates have no other size that the flow may use.
set held {}
foreach net [sta::find_all_clk_nets] {
    lappend held $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        lappend held [$driver getInst]
    }
}
foreach object $held {
    $object setDoNotTouch 1
}
utl::info FLW 981 "[llength $held] clock nets and buffers held"
set before [sce_eco::layout_state]

# REPAIR
# Slew first, then setup at the slow corner and hold at the fast one. The
# margins cover the step from global-route estimates on the changed nets to
# their extracted wires. On the routed top, hold read 3.8 ps better here than
# at sign-off, so the hold margin is 6 ps, as in the top's ECO.
repair_design -slew_margin 5 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 6 -verbose
lappend lines {*}[sce_eco::figures "repaired, estimated"]
foreach object $held {
    $object setDoNotTouch 0
}

# LEGALIZATION
# Only new and resized cells may move. Every other cell is locked for the
# placer and set back to its own status afterwards.
set repaired [sce_eco::layout_state]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [lindex [dict get $repaired $name] 0]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} { utl::error FLW 982 "placement is not legal: $message" }

# CHANGED NETS
# Every net on a new, resized, moved or reconnected instance is counted,
# and so is every net left on a removed one.
set after [sce_eco::layout_state]
set added 0
set resized 0
set reconnected 0
set touched [dict create]
dict for {name state} $after {
    if {[dict exists $before $name]} {
        set old [dict get $before $name]
        if {$old eq $state} continue
        if {[lindex $old 0] ne [lindex $state 0]} { incr resized } else { incr reconnected }
        foreach {pin net} [lindex $old 3] { dict set touched $net 1 }
    } else {
        incr added
    }
    foreach {pin net} [lindex $state 3] { dict set touched $net 1 }
}
set removed 0
dict for {name state} $before {
    if {[dict exists $after $name]} continue
    incr removed
    foreach {pin net} [lindex $state 3] { dict set touched $net 1 }
}
lappend lines "cells added $added, resized $resized, reconnected $reconnected, removed $removed; [dict size $touched] nets changed"
utl::info FLW 983 [lindex $lines end]

# ROUTING
# The guides of the changed nets are brought up to date, and then every
# signal wire is taken off. The block is routed again from its guides in a
# session of its own (eco_route.tcl), as the top's first round is. Routed in
# this session, the changed nets stopped on DRT-1231 at a pin of a cell that
# the ECO did not touch (u_blur.g_hold[0].address[4] SI, packed-pin
# partition), and the whole block routed again in the same session then
# stalled at 2,199 markers for 58 iterations, against none left after 7 in
# the flow's own detailed route of the same placement.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
lappend lines "$cleared signal nets left for a full reroute from their guides"
utl::info FLW 988 [lindex $lines end]
write_db $::env(RESULTS_DIR)/${stem}_grt.odb

set summary [open $report w]
puts $summary [join $lines "\n"]
close $summary
