proc stop {message} {
    puts "FAIL $message"
    exit 1
}

# INPUTS
# sta passes no script arguments, so both levels' netlists and SPEF files, one
# corner's Liberty files, the constraints and an optional fault script come
# from the environment. Empty SPEF names leave the wires out.
foreach name {FAB_TOP_NETLIST FAB_PART_NETLIST FAB_LIBS FAB_CORNER FAB_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "read: $name is not set" }
}
foreach name {FAB_TOP_SPEF FAB_PART_SPEF FAB_FAULT} {
    if {![info exists ::env($name)]} { set ::env($name) "" }
}
set corner $::env(FAB_CORNER)

# FLAT DESIGN
# The partition's netlist defines sce_part, so the four instances link to it
# and every register of the pass-through is timed in place.
if {[catch {
    foreach lib $::env(FAB_LIBS) { read_liberty $lib }
    read_verilog $::env(FAB_PART_NETLIST)
    read_verilog $::env(FAB_TOP_NETLIST)
    link_design sce
} message]} {
    stop "read: $message"
}
set partitions [get_cells -filter "ref_name == sce_part" *]
if {[llength $partitions] != 4} { stop "read: [llength $partitions] sce_part instances in the top, not 4" }

if {$::env(FAB_TOP_SPEF) ne ""} {
    if {[catch {
        read_spef $::env(FAB_TOP_SPEF)
        foreach part $partitions { read_spef -path [get_full_name $part] $::env(FAB_PART_SPEF) }
    } message]} {
        stop "read: SPEF: $message"
    }
}

# The top's constraints with the tree taken as built. The top SPEF is read
# again because the constraints' set_load comes after it.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FAB_SDC)} message]} { stop "read: $::env(FAB_SDC): $message" }
set_propagated_clock [all_clocks]
if {$::env(FAB_TOP_SPEF) ne ""} { read_spef $::env(FAB_TOP_SPEF) }

if {$::env(FAB_FAULT) ne ""} {
    if {[catch {source $::env(FAB_FAULT)} message]} { stop "read: fault script: $message" }
}

# REGISTERS
# Every register clocked by fab_clk, by instance. The pass-through stages are
# found from the ports through timed paths, and the top's own registers are
# those outside the partitions, the set that the constraints' port budgets
# count their mean arrival from.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins -clock fab_clk] {
    dict set clock_pins [file dirname [get_full_name $pin]] $pin
}

proc registers_of {paths side prefix} {
    set found [dict create]
    foreach path_end $paths {
        set instance [file dirname [get_full_name [get_property $path_end $side]]]
        if {[string match $prefix* $instance] && [dict exists $::clock_pins $instance]} {
            dict set found [dict get $::clock_pins $instance] 1
        }
    }
    return [dict keys $found]
}

# Each search frees the paths of the one before, so the registers are taken
# from its paths at once.
set capture [registers_of [find_timing_paths -from [get_ports {fsbus_in_data[*] fsbus_in_ctrl[*]}] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] endpoint u_part0/]
set launch [registers_of [find_timing_paths -to [get_ports {fsbus_out_data[*] fsbus_out_ctrl[*]}] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] startpoint u_part3/]
set top {}
dict for {instance pin} $clock_pins {
    if {![string match u_part* $instance]} { lappend top $pin }
}

# LATENCY
# A register's latency is taken midway between its early and late arrival of
# the rising edge, as the constraints take it.
proc latencies {pins} {
    set early {}
    set late {}
    set middle {}
    foreach pin $pins {
        set low [get_property $pin arrival_min_rise]
        set high [get_property $pin arrival_max_rise]
        if {![string is double -strict $low] || ![string is double -strict $high]} { continue }
        lappend early $low
        lappend late $high
        lappend middle [expr {($low + $high) / 2.0}]
    }
    if {![llength $middle]} { return {} }
    return [list [llength $middle] [tcl::mathfunc::min {*}$early] \
        [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] [tcl::mathfunc::max {*}$late]]
}

set failed {}
set rows {}
foreach {group label pins} [list \
    capture "u_part0 capture (fsbus_in_*)" $capture \
    launch "u_part3 launch (fsbus_out_*)" $launch \
    top "top registers" $top] {
    set figures [latencies $pins]
    if {![llength $pins]} {
        lappend failed "$group: no fab_clk register found"
    } elseif {![llength $figures]} {
        lappend failed "$group: [llength $pins] registers without a fab_clk arrival"
    } else {
        dict set rows $group [list $label {*}$figures]
    }
}
foreach message $failed { puts "FAIL $message" }
if {[llength $failed]} { exit 1 }

# TABLE
set reference [lindex [dict get $rows top] 3]
puts "fab_clk latency at the $corner corner, flat, in ps"
puts [format "%-30s %9s %7s %7s %7s %12s" registers count early mean late "mean - top"]
dict for {group row} $rows {
    lassign $row label count early mean late
    puts [format "%-30s %9d %7.1f %7.1f %7.1f %12.1f" $label $count $early $mean $late [expr {$mean - $reference}]]
}
exit 0
