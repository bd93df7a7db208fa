# Partition ECO, second session: the repaired database with every signal
# wire taken off (eco.tcl) is routed again from its guides, filled,
# written and extracted.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/checks.tcl
set stem $::env(SCE_ECO_STEM)
load_design ${stem}_grt.odb 5_route.sdc
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/$stem.rpt
set lines {}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(SCE_PART_SDC)
set_propagated_clock [all_clocks]
sce_checks::constraints

# GUIDES
# Every net that has two or more pins must have kept its guide, or the
# router would leave it open.
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
}
if {[llength $unguided] > 0} {
    utl::error FLW 989 "[llength $unguided] nets have no guide, such as [lrange $unguided 0 4]"
}

# ROUTING
set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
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
