source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/scan_chains.tcl

set block [ord::get_db_block]

# Flops in serpentine order: split by x into groups of about 100, then walk the
# groups down and up in turn. An even group count ends the chain at the north
# edge, where its scan ports are.
proc sce_serpentine {flops} {
    set located [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[$flop getLocation] }]]
    set groups [expr {max(2, 2 * round([llength $located] / 200.0))}]
    set size [expr {int(ceil([llength $located] / double($groups)))}]
    set order {}
    for {set group 0} {$group < $groups} {incr group} {
        set column [lrange $located [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set direction [expr {$group % 2 ? "-increasing" : "-decreasing"}]
        lappend order {*}[lmap entry [lsort -integer $direction -index 2 $column] { lindex $entry 0 }]
    }
    return $order
}

# CORE CHAINS
# Four strips of equal count from west to east, one chain each.
set members [sce_scan::members]
set core [lsort -integer -index 1 [lmap flop [dict get $members core_clk] { list $flop {*}[$flop getLocation] }]]
set size [expr {int(ceil([llength $core] / 4.0))}]
for {set chain 0} {$chain < 4} {incr chain} {
    set strip [lmap entry [lrange $core [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] { lindex $entry 0 }]
    sce_scan::stitch $chain [sce_serpentine $strip]
}

# PASS-THROUGH CHAIN
sce_scan::stitch 4 [sce_serpentine [dict get $members fab_clk]]

# SCAN ENABLE BUFFER
# buffer_ports skips scan_en, which is under case analysis. The resizer refuses
# to edit the netlist after the edits above, so the buffer is added by odb at
# the pin and legalized later.
set port [$block findBTerm scan_en]
set net [$port getNet]
set loads [$net getITerms]
if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set master [[ord::get_db] findMaster $::env(SCE_PART_PORT_BUFFER)]
    set buffered [odb::dbNet_create $block scan_en_buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    set buffer [odb::dbInst_create $block $master scan_en_port_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    lassign [$port getFirstPinLocation] found x y
    $buffer setLocation $x [expr {min($y, [[$block getCoreArea] yMax] - [$master getHeight])}]
    $buffer setPlacementStatus PLACED
}

sce_checks::constraints
sce_checks::macros
sce_checks::supplies unlegalized
