source [file dirname [info script]]/checks.tcl

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/3_place_summary.rpt

# LEGALITY
if {[catch {check_placement -verbose} message]} { utl::error FLW 950 "placement is not legal: $message" }
sce_checks::macros
sce_checks::supplies
sce_checks::constraints

# SIZE
# Utilization counts cells, taps and macros over the core, as sign-off does.
set unit [expr {[[ord::get_db] getDbuPerMicron] ** 2}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit}]
set area [dict create cells 0.0 taps 0.0 macros 0.0]
set count [dict create cells 0 taps 0 macros 0 slvt 0 flops 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macros" : [$master getType] eq "CORE_WELLTAP" ? "taps" : "cells"}]
    dict set area $kind [expr {[dict get $area $kind] + double([$master getArea]) / $unit}]
    dict incr count $kind
    if {$kind eq "cells" && [string match *_SL [$master getName]]} { dict incr count slvt }
    if {[string match SDFH* [$master getName]]} { dict incr count flops }
}
set utilization [expr {100.0 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]
set slvt_share [expr {100.0 * [dict get $count slvt] / [dict get $count cells]}]

# SUMMARY
set die [$block getDieArea]
set lines [list \
    [format "die %.2f x %.2f um, core %.1f um2" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $core_area] \
    [format "cells %d (%.1f um2), taps %d (%.1f um2), macros %d (%.1f um2)" \
        [dict get $count cells] [dict get $area cells] [dict get $count taps] [dict get $area taps] \
        [dict get $count macros] [dict get $area macros]] \
    [format "scan flip-flops %d" [dict get $count flops]] \
    [format "utilization %.1f%%" $utilization] \
    [format "SLVT %d cells, %.1f%%" [dict get $count slvt] $slvt_share]]
foreach corner {slow fast} {
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps (ideal clocks)" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
set summary [open $report w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
if {$slvt_share > 35.0} { utl::warn FLW 951 [format "SLVT share %.1f%% is over 35%%" $slvt_share] }

# WORST PATHS
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -format full_clock >> $report

# IR ESTIMATE
# An early figure for the grid from the M6 pins down to the rails, at the slow
# corner with every input toggling every other cycle. The banks draw their
# estimated 1.875 mW each, since their Liberty has no power data.
set_power_activity -input -activity 0.5
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set_pdnsim_inst_power -inst [$inst getName] -power 1.875e-3 -corner slow
    }
}
report_power -scene slow >> $report
set supply $::env(SCE_PART_SUPPLY)
foreach {net voltage} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage -corner slow
    sta::redirect_string_begin
    analyze_power_grid -net $net -corner slow -source_type FULL \
        -voltage_file $::env(REPORTS_DIR)/3_place_ir_$net.csv
    set ir [sta::redirect_string_end]
    puts $ir
    if {![regexp {Worstcase IR drop:\s*(\S+)} $ir -> drop]} { utl::error FLW 952 "no IR figure for $net" }
    set message [format "%s: worst static drop %.2f mV, %.2f%% of %.2f V (the partition's share is 0.5%%), estimate" \
        $net [expr {$drop * 1000}] [expr {100 * $drop / $supply}] $supply]
    set summary [open $report a]
    puts $summary $message
    close $summary
    utl::info FLW 953 $message
}
