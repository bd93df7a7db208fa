source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCE_SCRIPTS)/sce_cts_checks.tcl

set round $::env(SCE_ECO_ROUND)
switch $round {
    1 { set stem 5_4_eco }
    2 { set stem 5_5_eco }
    default { utl::error FLW 980 "SCE_ECO_ROUND is $round, not 1 or 2" }
}
load_design ${stem}_access.odb 5_route.sdc
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/$stem.rpt
set lines {}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(SCE_SDC)
set_propagated_clock [all_clocks]
sce_cts::constraints

proc sce_unroute_signals {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return $count
}

# ROUTING
# The router keeps to the access points that the hook made. With nothing
# changed the routed wires stand, and the router is not run. Should the
# second round's partial reroute stop or stall, every signal net is routed
# again from its guide, as in the first round.
set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
set full_route [expr {$round == 1}]
if {![design_is_routed] && $round == 2} {
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1 -no_pin_access} message]
    if {$failed || [drt::detailed_route_num_drvs] > 0} {
        set cause [expr {$failed ? $message : "[drt::detailed_route_num_drvs] violations left"}]
        lappend lines "the partial reroute ended with $cause, so [sce_unroute_signals] nets were routed again"
        utl::warn FLW 979 [lindex $lines end]
        set full_route 1
    }
}
if {![design_is_routed] && $full_route} {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -no_pin_access
    if {[drt::detailed_route_num_drvs] > 0} {
        utl::error FLW 994 "[drt::detailed_route_num_drvs] routing violations left, see ${stem}_drc.rpt"
    }
}
if {![design_is_routed -verbose]} { utl::error FLW 995 "nets left unrouted" }

# FILLER
filler_placement $::env(FILL_CELLS)
if {[catch {check_placement -verbose} message]} { utl::error FLW 996 "placement is not legal: $message" }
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
foreach corner $::env(CORNERS) {
    lappend lines [format "after the ECO, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
lappend lines [format "after the ECO: %d slew, %d capacitance violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts [join $lines "\n"]

set summary [open $report a]
puts $summary [join $lines "\n"]
close $summary
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -format full_clock >> $report
