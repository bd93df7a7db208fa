# ORFS sources hooks inside a procedure, so these live in a namespace of their own.
namespace eval sce_scan {}

# The scan flops of each clock, as a dict of clock to odb instances. Chains 0
# to 3 take the core_clk flops and chain 4 the fab_clk flops, so that no chain
# mixes clocks.
proc sce_scan::members {} {
    set block [ord::get_db_block]
    set members [dict create core_clk {} fab_clk {}]
    set total 0
    foreach clock {core_clk fab_clk} {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isBlock]} continue
            dict lappend members $clock $inst
            incr total
        }
    }
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
    }
    if {$flops != $total} { utl::error FLW 940 "$flops scan flip-flops, but $total on core_clk or fab_clk" }
    if {![llength [dict get $members fab_clk]]} { utl::error FLW 941 "no fab_clk flops for chain 4" }
    return $members
}

# The first net of a chain: the scan_in port's own net, or the output of its
# port buffer once one is inserted.
proc sce_scan::input_net {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} { utl::error FLW 942 "scan_in\[$index\] missing" }
    if {[$port getNet] eq "NULL"} { $port connect [odb::dbNet_create $block "scan_in_${index}_net"] }
    set net [$port getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Connects the flops in the given order from scan_in[index] to scan_out[index].
# SDFH has only QN, so each stage inverts the shifted data.
proc sce_scan::stitch {index flops} {
    set block [ord::get_db_block]
    set previous [sce_scan::input_net $index]
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} { utl::error FLW 943 "[$flop getName] has no QN net" }
    }

    # The RTL ties scan_out low. The chain's last QN takes the place of the
    # constant, or of the last QN of an earlier stitch, behind the port buffer
    # where there is one.
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { utl::error FLW 944 "scan_out\[$index\] missing" }
    set driver [[$port getNet] getFirstOutput]
    if {$driver eq "NULL"} { utl::error FLW 945 "scan_out\[$index\] has no driver" }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm A]
        set old [$pin getNet]
        $pin disconnect
        $pin connect $previous
    } else {
        set old [$port getNet]
        $port disconnect
        $port connect $previous
    }

    # A tie cell left driving nothing goes.
    if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    utl::info FLW 946 "chain $index: [llength $flops] flops"
}
