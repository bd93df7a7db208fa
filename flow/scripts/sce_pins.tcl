# Macros first, since the pass-through pins follow the partitions' own.
source $::env(SCE_SCRIPTS)/sce_macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]

# Pins on M5, one every fourth track, from x_start eastward
proc place_north {names x_start x_end} {
    set pitch 0.192
    set x [expr {0.012 + 0.048 * ceil(($x_start - 0.012) / 0.048)}]
    set top [expr {double([[[ord::get_db_block] getDieArea] yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach name $names {
        if {$x > $x_end} { utl::error FLW 841 "north pins from $x_start um do not fit before $x_end um at $name" }
        place_pin -pin_name $name -layer M5 -location [list $x [expr {$top - 0.12}]] -pin_size {0.024 0.24} \
            -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

proc chain_ports {chains} {
    set names {}
    foreach chain $chains { lappend names "scan_in\[$chain\]" "scan_out\[$chain\]" }
    return $names
}

# NORTH EDGE
# Ports are placed by the data flow and never over an SRAM, since port nets
# that cross one crowd its M5 and M6. The live stream enters beside the west
# SRAM, where the chain of the elastic buffer starts. The replay stream
# enters west of the third SRAM, by the replay path above the second spine
# group. The corrected stream, both clocks and the register port are east of
# that SRAM, by the output queue and the register port, which stand between
# the two-way add and the third spine group. Each partition's chains come
# out above its own spine group, after the resets and test controls above
# the second. With the corrected stream west of that SRAM, 34 of its nets
# crossed under it from the output queue.
set srams {}
set spines {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} { lappend srams [$inst getBBox] }
    if {$master ne "sce_part"} continue
    set top [[$inst getBBox] yMax]
    set xs {}
    foreach iterm [$inst getITerms] {
        set rect [$iterm getBBox]
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$rect yMax] >= $top} { lappend xs [$rect xMin] [$rect xMax] }
    }
    lappend spines [list [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu}]]
}
set srams [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $srams]
set spines [lsort -real -index 0 $spines]
set halo [lindex $::env(SCE_MACRO_HALO) 0]
set sram_west [lmap box $srams { expr {double([$box xMin]) / $dbu - $halo} }]
set sram_east [lmap box $srams { expr {double([$box xMax]) / $dbu + $halo} }]

set live [concat live_tvalid live_tready live_tuser live_tlast [bus live_tdata 48]]
set replay [concat replay_tvalid replay_tready replay_tuser replay_tlast [bus replay_tdata 48]]
set out [concat out_tvalid out_tready out_tuser out_tlast [bus out_tdata 32]]
set register [concat cfg_clk cfg_rst_n reg_req reg_ack reg_we [bus reg_addr 16] [bus reg_wdata 32] [bus reg_rdata 32]]
set test [concat core_rst_n fab_rst_n test_mode scan_en [chain_ports {20 21 22 23 24}]]

place_north $live [lindex $sram_east 0] [lindex $spines 0 0]
place_north [chain_ports {0 1 2 3 16}] [lindex $spines 0 0] [lindex $spines 0 1]
place_north [concat $test [chain_ports {4 5 6 7 17}]] [lindex $spines 1 0] [lindex $spines 1 1]
place_north $replay [lindex $spines 1 1] [lindex $sram_west 2]
place_north [concat $out core_clk fab_clk [chain_ports {8 9 10 11 18}] $register] [lindex $sram_east 2] [lindex $spines 2 1]
place_north [chain_ports {12 13 14 15 19}] [lindex $spines 3 0] [lindex $spines 3 1]

# WEST AND EAST EDGES
# The frame-store bus enters level with the first partition's pass-through
# pins and leaves level with the last one's, on the same layers, in the same order.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sce_part"} { dict set partitions [[$inst getBBox] xMin] $inst }
}
set partitions [lmap x [lsort -integer [dict keys $partitions]] { dict get $partitions $x }]
foreach {side inst prefix} [list west [lindex $partitions 0] fsbus_in_ east [lindex $partitions end] fsbus_out_] {
    set count 0
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match $prefix* $name]} continue
        set rect [$iterm getBBox]
        set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
        set y [expr {double([$rect yMin] + [$rect yMax]) / 2 / $dbu}]
        set width [expr {double([$rect dy]) / $dbu}]
        set x [expr {$side eq "west" ? 0.12 : $die_right - 0.12}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.24 $width] -force_to_die_boundary
        incr count
    }
    if {$count != 272} { utl::error FLW 842 "$count $prefix pins on [$inst getName], expected 272" }
}

# Every port must have a place by now
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { utl::error FLW 843 "ports without a place: [lrange $unplaced 0 9]" }
utl::info FLW 844 "[llength [$block getBTerms]] ports placed"
