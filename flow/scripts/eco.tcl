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
# NEIGHBOURS
# A new or moved cell can take the last access point of a pin on the cell
# beside it, and the router then stops with DRT-1231 on a net that kept its
# wires (u_slice.operand_weight[30] SE, on the partition at its frozen
# outline). The nets of every cell within a row and 2 um of a changed cell
# lose their wires too.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [ord::microns_to_dbu 2.0]
set near [dict create]
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    set box [[$block findInst $name] getBBox]
    set row [expr {[$box yMin] / $row_height}]
    for {set x [expr {([$box xMin] - $reach) / $reach}]} {$x <= ([$box xMax] + $reach) / $reach} {incr x} {
        foreach neighbour_row [list [expr {$row - 1}] $row [expr {$row + 1}]] { dict set near "$neighbour_row $x" 1 }
    }
}
set neighbours 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    set hit 0
    for {set x [expr {[$box xMin] / $reach}]} {$x <= [$box xMax] / $reach} {incr x} {
        if {[dict exists $near "$row $x"]} {
            set hit 1
            break
        }
    }
    if {!$hit} continue
    incr neighbours
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
utl::info FLW 987 "$neighbours cells beside changed ones have their nets rerouted too"

set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
lappend lines "cells added $added, resized $resized, reconnected $reconnected, removed $removed; $rerouted nets rerouted"
utl::info FLW 983 [lindex $lines end]

# ROUTING
# The router reads the old wires back with about a thousand markers of its
# own and needs three or four iterations, most of the stage's hour, to clear
# them. Every guide is kept: with the untouched nets' guides cleared it
# stalled at 349 markers.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -droute_end_iter 64 -verbose 1
if {[drt::detailed_route_num_drvs] > 0} {
    utl::error FLW 984 "[drt::detailed_route_num_drvs] routing violations left, see ${stem}_drc.rpt"
}
if {![design_is_routed -verbose]} { utl::error FLW 985 "nets left unrouted" }

# FILLER
# As in the flow, filler goes in after routing.
filler_placement $::env(FILL_CELLS)
if {[catch {check_placement -verbose} message]} { utl::error FLW 986 "placement is not legal: $message" }
global_connect
write_db $::env(RESULTS_DIR)/$stem.odb

# PARASITICS OF THE ECO
# Only now, with the database written, may this session extract.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stem.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
}
lappend lines {*}[sce_eco::figures "after the ECO"]

set summary [open $report w]
puts $summary [join $lines "\n"]
close $summary
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -format full_clock >> $report
