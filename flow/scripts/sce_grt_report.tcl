set report $::env(REPORTS_DIR)/5_global_route_summary.rpt

# LEGALITY
if {[catch {check_placement -verbose} message]} { utl::error FLW 940 "placement is not legal: $message" }

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
set lines [list [format "cells %d" [llength [[ord::get_db_block] getInsts]]]]
foreach corner {slow fast} {
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps (global routes)" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
set summary [open $report w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]

# REPORTS
report_clock_latency -include_internal_latency -scenes slow >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format full_clock >> $report
