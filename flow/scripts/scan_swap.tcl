source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/scan_chains.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { utl::error FLW 901 "scan_en port missing" }
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

# SWAP
# The flow's scan_replace fails on ASAP7, so each DFFHQN is rebuilt in place as
# the SDFHx1 of its Vt. Both store D inverted on QN, so D, CLK and QN keep their nets.
set swapped 0
set area_before 0.0
set area_after 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} continue
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { utl::error FLW 902 "no SDFHx1 for [$master getName]" }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable

    set area_before [expr {$area_before + [$master getArea]}]
    set area_after [expr {$area_after + [$scan_master getArea]}]
    incr swapped
}

# Every flip-flop of the partition must be on a chain, so a flop of any other
# kind (asynchronous reset, negative edge, Q output) stops the flow here.
set others {}
foreach cell [all_registers -edge_triggered -cells] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock] || [string match SDFHx1_* [$master getName]]} continue
    lappend others "[get_full_name $cell] ([$master getName])"
}
if {[llength $others]} {
    utl::error FLW 903 "flip-flops without a scan twin: [join [lrange $others 0 9] {, }]"
}

# FIRST CHAINS
# Chains in instance-name order, so that every stage sees a whole netlist. They
# are stitched again by location after global placement.
set members [sce_scan::members]
set named [lsort -dictionary -index 0 [lmap flop [dict get $members core_clk] { list [$flop getName] $flop }]]
set core [lmap entry $named { lindex $entry 1 }]
set size [expr {int(ceil([llength $core] / 4.0))}]
for {set chain 0} {$chain < 4} {incr chain} {
    sce_scan::stitch $chain [lrange $core [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
}
sce_scan::stitch 4 [dict get $members fab_clk]

# SIZE
set unit [expr {[$db getDbuPerMicron] ** 2}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getArea]}]
    incr cells
}
utl::info FLW 904 [format "scan swap: %d flip-flops, %.1f um2 more" $swapped [expr {($area_after - $area_before) / $unit}]]
utl::info FLW 905 [format "scan netlist: %d cells, %.1f um2" $cells [expr {$cell_area / $unit}]]

sce_checks::constraints
