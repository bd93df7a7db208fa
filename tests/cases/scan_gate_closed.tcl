# fails: any
# The test enable of the clock gate with the most flops tied low, so that
# scan_en no longer opens it. The chain trace cannot see this fault. Flops
# are counted through the clock buffers below each gate.
proc case_flops_below {net} {
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master]} { incr flops }
        if {[string match BUF* $master]} {
            set next [[[$iterm getInst] findITerm Y] getNet]
            if {$next ne "NULL"} { incr flops [case_flops_below $next] }
        }
    }
    return $flops
}

set most 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set flops [case_flops_below [[$inst findITerm GCLK] getNet]]
    if {$flops > $most} {
        set most $flops
        set gate $inst
    }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_tie_low]
set low [odb::dbNet_create $block case_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low
puts "case: test enable of [$gate getName] tied low, $most flops behind it"
