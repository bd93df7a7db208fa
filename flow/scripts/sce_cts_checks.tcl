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
