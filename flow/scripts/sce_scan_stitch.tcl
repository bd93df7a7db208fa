set block [ord::get_db_block]

# CHAINS OF THE TOP
# Each clock has chains of its own: three on core_clk and one each on fab_clk
# and cfg_clk, on scan ports 20 to 24. The partitions bring their own chains.
set plan {core_clk {20 21 22} fab_clk {23} cfg_clk {24}}

# The first stage of a synchroniser takes its D from a port or from a flop of
# another clock. A chain must not end on one, or it would drive a port.
set domain {}
dict for {clock chains} $plan {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFHx1_* [[$inst getMaster] getName]]} { dict set domain [$inst getName] $clock }
    }
}

proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} { return 1 }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq ""} { return 0 }

        # Synthesis may leave an inverter or buffer ahead of the first stage
        if {[regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
            set net [[$source findITerm A] getNet]
            continue
        }
        set driver [$source getName]
        return [expr {[dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain [$inst getName]]}]
    }
}

# STITCH
# Flops are taken west to east, split evenly between the chains of their
# clock, and each SI is tied to the QN of the flop before it. SDFH has only
# QN, so each stage inverts.
set total 0
dict for {clock chains} $plan {
    set flops {}
    dict for {name flop_clock} $domain {
        if {$flop_clock ne $clock} continue
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }]
    if {![llength $flops]} { utl::error FLW 881 "no scan flip-flops on $clock" }

    set per_chain [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
    foreach chain $chains {
        set members [lrange $flops 0 [expr {$per_chain - 1}]]
        set flops [lrange $flops $per_chain end]
        if {[first_stage [lindex $members end] $domain]} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The RTL ties the chain output low until now
        set tied [$scan_out getNet]
        $scan_out disconnect
        if {$tied ne "NULL"} {
            foreach iterm [$tied getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
            }
            if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
        }
        $scan_out connect $previous
        incr total [llength $members]
        utl::info FLW 882 "chain $chain on $clock: [llength $members] flip-flops"
    }
}

# SCAN PORT BUFFERS
# The flow buffered the ports before the chains existed, so a chain port that
# the RTL left open or tied reaches its flip-flop bare. It gets a buffer
# beside the port here, as every other port has.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach chain [concat {*}[dict values $plan]] {
    foreach {prefix direction} {scan_in input scan_out output} {
        set bterm [$block findBTerm "$prefix\[$chain\]"]
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue

        set inner [odb::dbNet_create $block "${prefix}_${chain}_buffered"]
        set buffer [odb::dbInst_create $block $port_buffer "${prefix}_${chain}_port_buffer"]
        if {$direction eq "input"} {
            foreach iterm $loads { $iterm connect $inner }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            $bterm disconnect
            $bterm connect $inner
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        }
        set core [$block getCoreArea]
        set box [$bterm getBBox]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
}
utl::info FLW 885 "$added scan ports buffered after stitching"

# Every scan flip-flop must be on a chain by now
set open 0
foreach inst [$block getInsts] {
    if {[string match SDFHx1_* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open }
}
if {$open} { utl::error FLW 883 "$open scan flip-flops are on no chain" }
utl::info FLW 884 "$total flip-flops on [llength [concat {*}[dict values $plan]]] chains of the top"
