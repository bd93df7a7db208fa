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

# CONSTRAINTS
# The top's own, with the tree taken as built so that the port budgets count
# from the mean arrival.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
    fail read "cannot read $::env(FLAT_SDC): $message"
    finish
}
set_propagated_clock [all_clocks]

# PARASITICS
# After the constraints, and each file once: the top's SPEF first, then the
# partition's under each instance's path, which completes every net that
# crosses a boundary. Reading the top's again afterwards cut those nets back
# to their top halves, and 2,456 drivers were then timed with pin loads only.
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

# The top's constraints derate only its own SRAM. The banks inside the
# partitions have a typical view as well and carry the partition's 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

if {$fault ne ""} {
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
