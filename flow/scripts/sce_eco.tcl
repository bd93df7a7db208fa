source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCE_SCRIPTS)/sce_cts_checks.tcl
namespace eval sce_eco {}

load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_4_eco.rpt
set lines {}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(SCE_SDC)
set_propagated_clock [all_clocks]
sce_cts::constraints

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
# Extraction rewrites the wires of the database that it runs on, so the
# routed database is extracted in a session of its own (eco_rcx.tcl).
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
}
lappend lines {*}[sce_eco::figures "routed"]
report_check_types -max_slew -max_capacitance -violators

# INCREMENTAL SETUP
# Repair estimates each net that it changes on its own global route, while
# every other net keeps its extracted parasitics.
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
if {![grt::have_routes]} { utl::error FLW 990 "the routed database holds no route guides" }
global_route -start_incremental
est::set_parasitics_src global_routing

# CLOCK TREE HELD
# The trunks, the delayed root and the leaves stay as built, since the
# partitions' insertion delay was balanced against them.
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
utl::info FLW 991 "[llength $held] clock nets and buffers held"
set before [sce_eco::layout_state]

# REPAIR
# Slew first, then setup at the slow corner and hold at the fast one. The
# margins cover the step from global-route estimates on the changed nets to
# their extracted wires.
repair_design -slew_margin 5 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 2 -verbose
lappend lines {*}[sce_eco::figures "repaired, estimated"]
foreach object $held {
    $object setDoNotTouch 0
}

# LEGALIZATION
# Only new and resized cells may move.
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
if {[catch {check_placement -verbose} message]} { utl::error FLW 992 "placement is not legal: $message" }

# CHANGED NETS
# Every net on a new, resized, moved or reconnected instance loses its wires,
# and so does every net left on a removed one.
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
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
lappend lines "cells added $added, resized $resized, reconnected $reconnected, removed $removed; $rerouted nets rerouted"
utl::info FLW 993 [lindex $lines end]

# ROUTING
# With nothing changed the routed wires stand, and the router is not run.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
if {$rerouted > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
    if {[drt::detailed_route_num_drvs] > 0} {
        utl::error FLW 994 "[drt::detailed_route_num_drvs] routing violations left, see 5_4_eco_drc.rpt"
    }
}
if {![design_is_routed -verbose]} { utl::error FLW 995 "nets left unrouted" }

# FILLER
filler_placement $::env(FILL_CELLS)
if {[catch {check_placement -verbose} message]} { utl::error FLW 996 "placement is not legal: $message" }
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb

# PARASITICS OF THE ECO
# Only now, with the database written, may this session extract.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
lappend lines {*}[sce_eco::figures "after the ECO"]

set summary [open $report w]
puts $summary [join $lines "\n"]
close $summary
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -format full_clock >> $report
