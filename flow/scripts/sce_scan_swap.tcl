set block [ord::get_db_block]
set db [ord::get_db]

# RESET PINS
set reset_nets {}
foreach port {core_rst_n fab_rst_n cfg_rst_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 801 "reset port $port is missing or unconnected" }
    lappend reset_nets [[$bterm getNet] getName]
}

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} { utl::error FLW 802 "scan_en port is missing or unconnected" }
set scan_enable [$enable_port getNet]

# SWAP
# Each DFFHQN becomes the SDFHx1 of its Vt. Both keep the inverted state on
# QN, so D, CLK and QN stay on their nets, SE goes to scan_en and SI is left
# for the stitch after global placement.
set swapped 0
set growth 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} [$master getName] -> vt]} continue
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { utl::error FLW 803 "no SDFHx1 in the $vt library" }

    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable

    incr growth [expr {[$scan_master getArea] - [$master getArea]}]
    incr swapped
}

# KEPT FLIP-FLOPS
# Only the reset synchronisers keep flip-flops without a scan twin: an
# asynchronous clear taken straight from a reset pin marks them.
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[string match SDFHx1_* [$master getName]] || [string match ICG* [$master getName]]} continue
    set clear [$inst findITerm RESETN]
    if {$clear ne "NULL" && [$clear getNet] ne "NULL" && [[$clear getNet] getName] in $reset_nets} {
        incr kept
        continue
    }
    utl::error FLW 804 "[$inst getName] ([$master getName]) has no scan twin and is not a reset synchroniser stage"
}
if {$kept != 6} { utl::error FLW 805 "expected the 6 flip-flops of three reset synchronisers, found $kept" }

set area [expr {[$db getDbuPerMicron] ** 2}]
utl::info FLW 806 [format "scan swap: %d flip-flops to SDFHx1, %.1f um2 more; %d reset synchroniser stages kept" \
    $swapped [expr {double($growth) / $area}] $kept]

# STAGE OUTPUT
# The swap rebuilds every flip-flop, so exceptions read before it lose the
# pins that they name and widen to whole clocks. The stage therefore keeps a
# copy of the constraints as written, not as read, beside its database.
write_db $::env(RESULTS_DIR)/1_synth.odb
file copy -force $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
set ::env(WRITE_ODB_AND_SDC_EACH_STAGE) 0
