set failures 0

proc fail {figure message} {
    global failures
    puts "FAIL $figure: $message"
    incr failures
}

proc pass {figure message} {
    puts "PASS $figure: $message"
}

proc finish {} {
    global failures
    if {$failures} {
        puts "flat timing: $failures failed"
        exit 1
    }
    puts "flat timing: all passed"
    exit 0
}

# INPUTS
# sta passes no script arguments, so everything comes from the environment:
# both levels' netlists and SPEF files, one corner's Liberty files, one mode's
# constraints, the report file and an optional fault script. Empty SPEF names
# leave the wires out, which only suits placed netlists.
foreach name {FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_LIBS FLAT_CORNER FLAT_MODE FLAT_SDC FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail read "$name is not set"
        finish
    }
}
foreach name {FLAT_TOP_SPEF FLAT_PART_SPEF FLAT_FAULT} {
    if {![info exists ::env($name)]} { set ::env($name) "" }
}
set top_spef $::env(FLAT_TOP_SPEF)
set part_spef $::env(FLAT_PART_SPEF)
set fault $::env(FLAT_FAULT)
if {($top_spef eq "") != ($part_spef eq "")} {
    fail read "give the SPEF of both levels or of neither"
    finish
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# DESIGN
# The partition's netlist defines sce_part, so its four instances in the
# top's netlist link to it. Its Liberty view is not read.
if {[catch {
    foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
    read_verilog $::env(FLAT_PART_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design sce
} message]} {
    fail read $message
    finish
}
set partitions [get_cells -filter "ref_name == sce_part" *]
if {[llength $partitions] != 4} {
    fail read "[llength $partitions] sce_part instances in the top, not 4"
    finish
}
set boundary [get_pins -of_objects $partitions]
puts "sce with [llength $partitions] sce_part instances, [llength [get_cells -hierarchical *]] cells, $mode mode, $corner corner"

# PARASITICS
# Each file once: the top's SPEF first, then the partition's under each
# instance's path, which completes every net that crosses a boundary. Reading
# the top's again afterwards cut those nets back to their top halves, and 2,456
# drivers were then timed with pin loads only. The wires come before the
# constraints, so that the port budget reference is measured on them.
if {$top_spef ne ""} {
    if {[catch {
        read_spef $top_spef
        foreach part $partitions { read_spef -path [get_full_name $part] $part_spef }
    } message]} {
        fail read "SPEF: $message"
        finish
    }
    puts "parasitics: $top_spef, and $part_spef for each partition"
} else {
    puts "parasitics: none, wires are left out"
}

# PORT BUDGET REFERENCE
# The top's own run sees each partition and each SRAM as a block, so its port
# budgets count from the mean clock arrival of the top's own registers. In the
# flat netlist the partitions' registers would join that mean. On the first
# pass's databases at SS, core_clk's reference then lay at 626 ps against
# 541 ps among the top's own registers, and the out_tready paths missed setup
# by 15.5 ps where the top's run met it. The
# constraints are read from a run-time copy in which each reference is picked
# among the top's registers only, by the sign-off helper's own measurement and
# in its order: the rising register nearest the mean at the corner.
set reference_cells {sce_part fakeram_256x64 fakeram7_128x64}
set partition_names [lmap part $partitions { get_full_name $part }]
array set reference {}

proc flat_top_arrival {clock} {
    global reference partition_names reference_cells
    set found [sta::find_clock $clock]
    if {$found eq "NULL"} { error "flat_top_arrival: no clock $clock" }
    foreach other [sta::all_clocks] {
        if {![$other is_virtual] && ![$other is_propagated]} { sta::set_propagated_clock $other }
    }
    set all [::clock_arrival::latencies $reference_cells]
    set top {}
    if {[dict exists $all $clock]} {
        dict for {pin corners} [dict get $all $clock] {
            set owner [lindex [split [sta::get_full_name $pin] /] 0]
            if {$owner ni $partition_names} { dict set top $pin $corners }
        }
    }
    if {![dict size $top]} {
        set reference($clock) {}
        return [list -clock $clock]
    }
    set times {}
    dict for {pin corners} $top { dict for {corner time} $corners { dict lappend times $corner $time } }
    set means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    set ranked {}
    dict for {pin corners} $top {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $clock]} continue
        set off 0
        dict for {corner time} [dict get $rising $clock] { set off [expr {max($off, abs($time - [dict get $means $corner]))}] }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        set reference($clock) {}
        return [list -clock $clock]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    set reference($clock) [list $label [dict size $top] [sta::time_sta_ui [lindex [dict values $means] 0]] \
        [sta::time_sta_ui $off] [llength [dict keys [dict get $all $clock]]]]
    return [list -clock $clock -reference_pin $pin]
}

# CONSTRAINTS
# The top's own, with the tree taken as built so that the port budgets count
# from the mean arrival.
set ::clock_tree_built 1
set sdc_copy [file rootname $::env(FLAT_REPORT)].sdc
if {[catch {
    set input [open $::env(FLAT_SDC) r]
    set text [read $input]
    close $input
    set uses [regsub -all {\mat_mean_arrival\M} $text flat_top_arrival text]
    set output [open $sdc_copy w]
    puts -nonewline $output $text
    close $output
} message]} {
    fail read "cannot copy $::env(FLAT_SDC): $message"
    finish
}
if {!$uses} {
    fail read "$::env(FLAT_SDC) takes no port budget reference from at_mean_arrival"
    finish
}
# A fault script with the line '# phase: constraints' is sourced here, ahead
# of the constraints; any other after the parasitics.
set fault_phase parasitics
if {$fault ne ""} {
    if {[catch {
        set input [open $fault r]
        if {[regexp -line {^# phase: constraints\s*$} [read $input]]} { set fault_phase constraints }
        close $input
    } message]} {
        fail read "fault script $fault: $message"
        finish
    }
}
if {$fault_phase eq "constraints"} {
    if {[catch {source $fault} message]} {
        fail read "fault script $fault: $message"
        finish
    }
}
if {[catch {read_sdc $sdc_copy} message]} {
    fail read "cannot read $sdc_copy: $message"
    finish
}
set_propagated_clock [all_clocks]
if {![array size reference]} {
    fail reference "the constraints asked for no port budget reference"
}
foreach clock [lsort [array names reference]] {
    if {![llength $reference($clock)]} {
        fail reference "$clock reaches no rising register of the top outside the partitions"
        continue
    }
    lassign $reference($clock) label count mean off all
    pass reference [format "%s from %d of %d registers (the top's own), mean %.1f ps, %s within %.1f ps of it" \
        $clock $count $all $mean $label $off]
}

# The top's constraints derate only its own SRAM. The banks inside the
# partitions have a typical view as well and carry the partition's 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

if {$fault ne "" && $fault_phase eq "parasitics"} {
    if {[catch {source $fault} message]} {
        fail read "fault script $fault: $message"
        finish
    }
}

# ANNOTATION
# Every driver with a wire must have its whole net annotated.
if {$top_spef ne ""} {
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail parasitics "report_parasitic_annotation gave no count of partially unannotated drivers"
        finish
    }
    if {$partial > 0} {
        fail parasitics "$partial drivers with partially annotated nets"
        finish
    }
    regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
    pass parasitics "no partially annotated net, [expr {[info exists unannotated] ? $unannotated : 0}] drivers without wires"
}

# SLACK
# Every setup and hold check in the die, and the worst paths that enter or
# leave a partition.
set report [open $::env(FLAT_REPORT) w]
puts $report "flat timing of sce, $mode mode, $corner corner"
close $report
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst]} {
        fail $check "no $check check was timed"
        continue
    }
    set message [format "%s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $worst $total]
    if {$worst < 0} { fail $check $message } else { pass $check $message }

    set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    puts "  worst $check paths across a partition boundary"
    foreach path_end $crossing {
        puts [format "    %8.1f ps  %s -> %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    if {![llength $crossing]} { puts "    none" }
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
    report_checks -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
}
puts "paths in $::env(FLAT_REPORT)"
finish
