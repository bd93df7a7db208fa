# Hooks are sourced inside a procedure, so these live in a namespace of their own.
namespace eval sce_cts {}

# Every endpoint is timed by a clock or bounded by a set_max_delay, which
# OpenSTA lists among the unconstrained ones, and check_setup is otherwise
# clean. The names come as printed, so a bus bit's brackets read as a pattern
# unless they are escaped, and an escaped name needs its backslashes taken off.
proc sce_cts::endpoint {name} {
    foreach form [list $name [string map {[ \\[ ] \\]} $name] [string map {\\ {}} $name]] {
        set objects [concat [get_pins -quiet $form] [get_ports -quiet $form]]
        if {[llength $objects]} { return $objects }
    }
    utl::error FLW 938 "check_setup names $name, which matches no pin or port"
}

proc sce_cts::constraints {} {
    tee -quiet -variable unclean [list check_setup -verbose -unconstrained_endpoints]
    set names [lmap line [split $unclean "\n"] { expr {[regexp {^\s+\S+$} $line] ? [string trim $line] : [continue]} }]
    set names [lmap name $names {
        set ends [find_timing_paths -to [sce_cts::endpoint $name] -path_delay max]
        expr {[llength $ends] && [[lindex $ends 0] is_path_delay] ? [continue] : $name}
    }]
    if {[llength $names]} {
        puts [join $names "\n"]
        utl::error FLW 934 "[llength $names] unconstrained endpoints after the tree"
    }
    tee -quiet -variable unclean [list check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]
    if {[string trim $unclean] ne ""} {
        puts $unclean
        utl::error FLW 937 "check_setup is not clean after the tree"
    }
    utl::info FLW 942 "every endpoint constrained after the tree"
}

# The partition latency that the top's tree is delayed to meet must lie in
# the range of register arrivals that its slow view gives.
proc sce_cts::latency_in_view {clock latency} {
    set lib [open $::env(SCE_PART_VIEWS)/sce_part_slow.lib]
    set text [read $lib]
    close $lib
    set section [string range $text [string first "pin(\"$clock\")" $text] end]
    set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
    set range {}
    foreach kind {min max} {
        if {![regexp $kind$pattern $section -> delay]} {
            utl::error FLW 935 "no ${kind}_clock_tree_path on $clock in the partition's slow view"
        }
        lappend range $delay
    }
    lassign $range low high
    if {$latency < $low || $latency > $high} {
        utl::error FLW 939 "partition $clock latency $latency ps lies outside its view's $low to $high ps"
    }
    utl::info FLW 943 "partition $clock latency $latency ps within its view's $low to $high ps"
}

# Standard cells, taps aside, and the hold buffers among them, which repair
# names hold<n>
proc sce_cts::census {} {
    set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
    set cells 0
    set area 0.0
    set hold 0
    set hold_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
        incr cells
        set area [expr {$area + [$master getArea] / $unit}]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            incr hold
            set hold_area [expr {$hold_area + [$master getArea] / $unit}]
        }
    }
    return [format "standard cells %d, %.1f um2; hold buffers %d, %.1f um2" $cells $area $hold $hold_area]
}

# Mean late arrival over clock pins, in ps
proc sce_cts::mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / max(1, [llength $pins])}]
}

# Each partition, its core_clk pin and the clock pins of the top's core_clk
# registers that launch into its inputs (its spine group's broadcast
# registers)
proc sce_cts::spine_groups {} {
    set core_pins [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
        dict set core_pins [get_full_name $pin] 1
    }
    set groups {}
    foreach part [get_cells -filter "ref_name == sce_part" *] {
        set senders {}
        foreach pin [get_fanin -to [get_pins -of_objects $part -filter "direction == input"] -startpoints_only -flat] {
            if {[string first / [get_full_name $pin]] < 0 || ![dict exists $core_pins [get_full_name $pin]]} continue
            if {[get_property [get_cells -of_objects $pin] ref_name] eq "sce_part"} continue
            lappend senders $pin
        }
        if {![llength $senders]} { utl::error FLW 950 "no core_clk register of the top sends to [get_full_name $part]" }
        lappend groups [get_full_name $part] [get_pins [get_full_name $part]/core_clk] $senders
    }
    return $groups
}

# One line for each partition: its port registers, which its clock pin and
# the given latency place, against its broadcast registers
proc sce_cts::spine_offsets {groups latency} {
    set lines {}
    foreach {part clock_pin senders} $groups {
        set registers [expr {[sce_cts::mean_arrival $clock_pin] + $latency}]
        set top_registers [sce_cts::mean_arrival $senders]
        lappend lines [format "%s: port registers %.1f ps, %d broadcast registers at %.1f ps, offset %+.1f ps" \
            $part $registers [llength $senders] $top_registers [expr {$registers - $top_registers}]]
    }
    return $lines
}
