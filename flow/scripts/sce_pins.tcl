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
# Between the elastic-buffer SRAMs, west to east: the live stream, the
# corrected stream and core_clk above the four-way add, the replay stream with
# fab_clk, the resets and test controls, and the register port. The chains of
# each partition come out above it.
set live [concat live_tvalid live_tready live_tuser live_tlast [bus live_tdata 48]]
set replay [concat replay_tvalid replay_tready replay_tuser replay_tlast [bus replay_tdata 48]]
set out [concat out_tvalid out_tready out_tuser out_tlast [bus out_tdata 32]]
set register [concat cfg_clk cfg_rst_n reg_req reg_ack reg_we [bus reg_addr 16] [bus reg_wdata 32] [bus reg_rdata 32]]
set test [concat core_rst_n fab_rst_n test_mode scan_en [chain_ports {20 21 22 23 24}]]

place_north [concat $live [chain_ports {0 1 2 3 16}]] 44.0 78.0
place_north [concat [chain_ports {4 5 6 7 17}] $out core_clk] 123.0 178.0
place_north [concat fab_clk $replay $test [chain_ports {8 9 10 11 18}]] 223.0 278.0
place_north [concat [chain_ports {12 13 14 15 19}] $register] 323.0 399.0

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
