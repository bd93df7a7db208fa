source $::env(SCE_SCRIPTS)/sce_cts_checks.tcl

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/4_cts_summary.rpt

# ELASTIC-BUFFER CLOCK PINS
# Each SRAM goes on the leaf of its own clock, reached through buffers alone,
# whose driver is nearest its clock pin. A leaf behind a clock gate would stop
# the SRAM clock whenever the gate is closed.
proc sce_ungated_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} { incr sinks }
            if {[regexp {^(BUF|INV)x} [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

foreach {name pin_name clock} $::sce_macro_clocks {
    if {$pin_name ne "clk"} continue
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach net [sce_ungated_leaves [$block findNet $clock]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { utl::error FLW 932 "no register leaf of $clock for $name" }
    $pin connect $best
    utl::info FLW 933 [format "%s on %s, driver %.1f um away" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# LONG CLOCK WIRES
# The fab_clk tree of the top has a few registers, one above each spine, and
# the first routed top showed 138 ps of slew at their clock pins at the typical
# corner. Long clock wires get a buffer, so that no clock pin exceeds
# sign-off's 60 ps. This runs before the partition trunks exist: run after
# them, it strung buffers along the trunks and put the partition pins 520 ps
# later.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
global_connect

# PARTITION TRUNKS
# Each partition clock gets a trunk of its own from the port: a buffer at the
# middle of the row, one above the middle of each pair of partitions and one
# beside each partition's clock pin, so that the four pins see equal wire.
# A buffer never takes its net's name, since Verilog readers and SPEF name
# maps reject an instance and a net of one name.
set ::sce_clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
proc sce_buffer {name x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] $::sce_clock_buffer $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}
proc sce_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

set partitions {}
foreach {name pin_name clock} $::sce_macro_clocks {
    if {$pin_name ne "clk"} { dict lappend partitions $pin_name $name }
}
# The trunks run 5 um above the partitions. At 1 um, in the global-route
# tiles that the partitions' blockages share, the router put 109 um of the
# fab_clk trunk on M2, and two partitions' clock pins came 35 ps later than
# the tree had estimated.
set row_y [expr {[ord::dbu_to_microns [[[$block findInst [lindex [dict get $partitions core_clk] 0]] getBBox] yMax]] + 5.0}]
set ::sce_trunk_roots {}
dict for {clock names} $partitions {
    set port_net [[$block findBTerm $clock] getNet]
    set pins [lmap name $names { [$block findInst $name] findITerm $clock }]
    set pins [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $pins]
    set xs [lmap pin $pins { ord::dbu_to_microns [lindex [$pin getAvgXY] 1] }]
    set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set trunk [sce_net ${clock}_part_trunk]
    set root [sce_buffer ${clock}_part_root $middle $row_y $port_net $trunk]
    foreach pair {{0 1} {2 3}} side {west east} {
        lassign $pair first second
        set branch [sce_net ${clock}_part_$side]
        sce_buffer ${clock}_part_${side}_buffer [expr {([lindex $xs $first] + [lindex $xs $second]) / 2}] $row_y $trunk $branch
        foreach index $pair {
            set leaf [sce_net ${clock}_part_leaf$index]
            sce_buffer ${clock}_part_leaf${index}_buffer [lindex $xs $index] $row_y $branch $leaf
            [lindex $pins $index] connect $leaf
        }
    }
    dict set ::sce_trunk_roots $clock $root
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TOP DELAY
# A partition's registers are clocked at its clock pin plus its own mean
# insertion delay, given in the settings from its routed database. The top's
# tree is delayed at its root, one buffer at a time beside the port, until
# the mean arrival at the spine registers that talk to the partitions meets
# them. The whole top tree moves together, so no skew is added inside it.
proc sce_mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / max(1, [llength $pins])}]
}

proc sce_pins_named {cells name} {
    set pins {}
    foreach pin [get_pins -of_objects $cells] {
        if {[get_property $pin name] eq $name} { lappend pins $pin }
    }
    return $pins
}

# The frame-store bus has no register in the top. Its inputs are captured by
# u_part0's pass-through stage, which at the fast corner wants them 55 ps
# after its clock pin, and the top's four fab_clk registers set the bus
# budgets' reference. With those registers balanced to the partition's, about
# 190 hold buffers went into the 3 um west margin beside the bus ports, and
# 30 ps later the bus inputs still missed hold by 4.2 ps at global route. They
# are put 60 ps later, which the bus outputs, with over 90 ps of hold slack,
# can spare.
set balance_offset {core_clk 0.0 fab_clk 60.0}

set balance_lines {}
foreach {clock latency} $::env(SCE_PART_LATENCY) {
    sce_cts::latency_in_view $clock $latency
    set port_net [[$block findBTerm $clock] getNet]
    set part_pins [sce_pins_named [get_cells -filter "ref_name == sce_part" *] $clock]
    set spine_pins [sce_pins_named [lmap cell [all_registers -cells -clock $clock] {
        expr {[string match {g_spine*} [get_full_name $cell]] ? $cell : [continue]}
    }] CLK]
    set port_x [ord::dbu_to_microns [[[$block findBTerm $clock] getBBox] xCenter]]
    set port_y [ord::dbu_to_microns [[[$block findBTerm $clock] getBBox] yCenter]]
    set stages 0
    while {1} {
        set partition_registers [expr {[sce_mean_arrival $part_pins] + $latency}]
        set top_registers [sce_mean_arrival $spine_pins]
        if {$top_registers >= $partition_registers + [dict get $balance_offset $clock] - 8.0 || $stages >= 24} break
        set delayed [sce_net ${clock}_top_delay$stages]
        set root [dict get $::sce_trunk_roots $clock]
        foreach iterm [$port_net getITerms] {
            if {[$iterm getInst] eq $root} continue
            $iterm disconnect
            $iterm connect $delayed
        }
        sce_buffer ${clock}_top_delay${stages}_buffer $port_x [expr {$port_y - 2.0}] $port_net $delayed
        incr stages
        estimate_parasitics -placement
    }
    detailed_placement
    estimate_parasitics -placement
    set partition_registers [expr {[sce_mean_arrival $part_pins] + $latency}]
    set top_registers [sce_mean_arrival $spine_pins]
    lappend balance_lines [format "%s: partition pins %.1f ps + %.1f ps = %.1f ps; %d spine registers at %.1f ps after %d delay buffers at the root" \
        $clock [sce_mean_arrival $part_pins] $latency $partition_registers [llength $spine_pins] $top_registers $stages]
    utl::info FLW 941 [lindex $balance_lines end]
}

# REGISTER PORT READ CLOCK
# The tree builder does not balance gated branches against each other. The
# register port's read data registers, behind u_read_gate, came 136 ps before
# the address registers that feed them, behind u_capture_gate, and the read
# multiplexer missed setup by 54 ps at global route. The read gate's clock
# gets buffers until the two groups of registers are clocked together.
set read_clock [get_pins u_regport.u_read_gate.u_icg/CLK]
set read_pins [get_pins -of_objects [get_cells u_regport.read_data*] -filter "name == CLK"]
set address_pins [get_pins -of_objects [get_cells u_regport.access_addr*] -filter "name == CLK"]
if {[llength $read_pins] != 32 || [llength $address_pins] != 16} {
    utl::error FLW 947 "expected 32 read data and 16 address registers, found [llength $read_pins] and [llength $address_pins]"
}
set read_iterm [sta::sta_to_db_pin $read_clock]
lassign [$read_iterm getAvgXY] found read_x read_y
set stages 0
while {[sce_mean_arrival $read_pins] < [sce_mean_arrival $address_pins] - 10.0 && $stages < 8} {
    set source [$read_iterm getNet]
    set delayed [sce_net u_regport_read_clock_delay$stages]
    $read_iterm disconnect
    $read_iterm connect $delayed
    sce_buffer u_regport_read_clock_delay${stages}_buffer [ord::dbu_to_microns $read_x] [ord::dbu_to_microns $read_y] $source $delayed
    incr stages
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
lappend balance_lines [format "register port: read data registers at %.1f ps, address registers at %.1f ps after %d buffers at the read gate" \
    [sce_mean_arrival $read_pins] [sce_mean_arrival $address_pins] $stages]
utl::info FLW 948 [lindex $balance_lines end]

# PORT BUDGETS FROM THE TREE
# The budgets count from the mean clock arrival at the registers, which only
# exists once the tree is built. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(SCE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

sce_cts::constraints

# REPAIR
# Setup first, then hold, at both corners. The SRAM inputs need about 50 ps of hold.
set before [llength [$block getInsts]]
repair_timing_helper -setup
set after_setup [llength [$block getInsts]]
# The first tree left 2,566 hold misses (worst -139 ps, mostly scan paths
# between gated branches), more than the default buffer budget of a fifth of
# the cells allows. With a larger budget the repair still stopped at -67 ps
# (RSZ-0060), so the stage goes on and reports what is left.
if {[catch {repair_timing_helper -hold -max_buffer_percent 60} message]} {
    utl::warn FLW 940 "hold repair stopped: $message"
}
set hold_buffers [expr {[llength [$block getInsts]] - $after_setup}]
detailed_placement
if {[catch {check_placement -verbose} message]} { utl::error FLW 936 "placement is not legal: $message" }
estimate_parasitics -placement

# SUMMARY
set tree_buffers 0
set dummy_loads 0
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} { incr tree_buffers }
    if {[string match clkload* [$inst getName]]} { incr dummy_loads }
}
set lines [list "clock tree buffers $tree_buffers, dummy loads $dummy_loads" \
    "cells added by setup repair [expr {$after_setup - $before}], hold buffers $hold_buffers"]
foreach corner {slow fast} {
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps (propagated clocks)" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
set lines [concat $lines $balance_lines]
set summary [open $report w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]

# REPORTS
report_clock_latency -include_internal_latency -scenes slow >> $report
report_clock_skew -setup -scenes slow >> $report
report_checks -path_delay min -scenes fast -to [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "direction == input"] \
    -group_path_count 4 -endpoint_path_count 1 -unique_paths_to_endpoint -format full_clock >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -format full_clock >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -format full_clock >> $report
