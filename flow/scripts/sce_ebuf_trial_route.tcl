source $::env(SCRIPTS_DIR)/util.tcl
set work $::env(SCE_TRIAL_DIR)
set orient $::env(SCE_TRIAL_ORIENT)
set turned [expr {$orient in {R90 R270 MXR90 MYR90}}]

# A turned SRAM comes with its access points from the access hook, an upright
# one from the placement as it stands.
read_db [expr {$turned ? "$work/access_$orient.odb" : "$work/placed_$orient.odb"}]
set block [ord::get_db_block]
set ram [$block findInst u_ram]
set_routing_layers -signal M2-M7

# ROUTE
# The router stops at the first pin without an access point. Each such pin
# is recorded and taken off its net, and the routing is tried again, so the
# result lists every unreachable pin.
set unreachable {}
while 1 {
    global_route -congestion_report_file $work/congestion_$orient.rpt
    utl::teeStringBegin
    if {$turned} {
        set failed [catch {detailed_route -no_pin_access -output_drc $work/drc_$orient.rpt -droute_end_iter 20 \
            -verbose 0} message]
    } else {
        set failed [catch {detailed_route -output_drc $work/drc_$orient.rpt -droute_end_iter 20 -verbose 0} message]
    }
    set text [utl::teeStringEnd]
    if {!$failed} break
    if {$turned || ![regexp {No access point for u_ram/(\S+)} $text -> pin] || $pin in $unreachable} {
        utl::error FLW 923 "routing stopped: $message"
    }
    lappend unreachable $pin
    set net [[$ram findITerm $pin] getNet]
    foreach iterm [$net getITerms] { $iterm disconnect }
}

# RESULT
set signal_pins 0
set open {}
set sides {}
set box [$ram getBBox]
foreach iterm [$ram getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    incr signal_pins
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] eq "NULL"} { lappend open [[$iterm getMTerm] getName] }
    set pin [$iterm getBBox]
    foreach {side edge} [list south [expr {[$pin yMin] == [$box yMin]}] north [expr {[$pin yMax] == [$box yMax]}] \
                             west [expr {[$pin xMin] == [$box xMin]}] east [expr {[$pin xMax] == [$box xMax]}]] {
        if {$edge && $side ni $sides} { lappend sides $side }
    }
}
if {![file exists $work/drc_$orient.rpt]} {
    utl::error FLW 924 "no violation report from the router"
}
set report [open $work/drc_$orient.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
write_db $work/trial_$orient.odb
set summary [format "fakeram_256x64 %s: %d signal pins facing %s, %d without an access point, %d unrouted, %d router violations" \
    $orient $signal_pins [join $sides " and "] [llength $unreachable] [llength $open] $violations]
set out [open $work/result_$orient.txt w]
puts $out $summary
if {[llength $unreachable]} { puts $out "without an access point: [join $unreachable { }]" }
close $out
utl::info FLW 922 $summary
