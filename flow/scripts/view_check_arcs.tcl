# CHECK ARCS OF A TIMING VIEW
# write_timing_model ignores the derates, so each setup and hold arc at an
# input holds nominal clock and data delays, while a flat run derates both
# inside the block: for hold the capture clock late and the data early. On the
# partition rebuilt at its frozen outline the hold arc of splat_weight[3] at
# FF read 128.9 ps nominal against 141.8 ps derated, and the top passed by
# 11.5 ps a path that flat timing failed by 6.4 ps. A view is therefore
# written in two sessions: the first measures every input's setup and hold
# constraint with the derates on the kit's own Liberty, and the second writes
# the model and gives its arcs those values.
namespace eval view_check_arcs {}

# With the design, its parasitics and the derates loaded, and no port budgets
proc view_check_arcs::measure {checks_file} {
    set clocks [all_clocks]
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks { list -group $clock }]]
    set_clock_uncertainty -setup 0 $clocks
    set_clock_uncertainty -hold 0 $clocks
    set clock_ports [lmap clock $clocks { get_full_name [get_property $clock sources] }]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
    }

    # Each input is launched at its clock's edge at the clock pin, one clock
    # at a time, and the level above adds its own uncertainty.
    set output [open $checks_file w]
    set count 0
    foreach clock $clocks {
        set_input_delay 0 -clock $clock $inputs
        set clock_pin [get_full_name [get_property $clock sources]]
        foreach port $inputs {
            foreach edge {rise fall} {
                foreach {type side} {hold_rising min setup_rising max} {
                    foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                        set capture [$path_end target_clk]
                        if {$capture eq "NULL" || [get_full_name $capture] ne [get_full_name $clock]} continue
                        if {[[get_property $path_end endpoint] is_top_level_port]} continue
                        set slack [get_property $path_end slack]
                        if {$side eq "min"} {
                            set value [expr {-$slack}]
                        } else {
                            set value [expr {[get_property $clock period] - $slack}]
                        }
                        puts $output [list [get_full_name $port] $clock_pin $type $edge $value]
                        incr count
                    }
                }
            }
        }
    }
    close $output
    utl::info FLW 905 "$count derated check arcs of [llength $inputs] inputs written to $checks_file"
}

# A run-time copy of the constraints without the port budgets, since an input
# delay with a reference pin can be neither replaced nor removed
proc view_check_arcs::constraints {sdc copy} {
    set input [open $sdc r]
    set text [read $input]
    close $input
    set budgets [string first "# PORT BUDGETS" $text]
    if {$budgets < 0} { utl::error FLW 911 "$sdc has no PORT BUDGETS section" }
    set output [open $copy w]
    puts -nonewline $output [string range $text 0 [expr {$budgets - 1}]]
    close $output
    return $copy
}

# Every setup and hold arc of the model takes the value that was measured. An
# arc without a measurement, a table where a scalar is expected or a value far
# from the model's own stops the step.
proc view_check_arcs::patch {view checks_file} {
    set measured [dict create]
    set input [open $checks_file r]
    foreach line [split [read $input] \n] {
        if {$line eq ""} continue
        lassign $line pin clock type edge value
        dict set measured [list $pin $clock $type $edge] $value
    }
    close $input
    set input [open $view r]
    set lines [split [read $input] \n]
    close $input

    set pin {}
    set clock {}
    set type {}
    set edge {}
    set patched 0
    set largest 0.0
    set result {}
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} { set pin $name }
        if {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} { set clock $name }
        if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> name]} { set type $name }
        if {[regexp {^\s*(rise|fall)_constraint\s*\((\w*)\)} $line -> found table]} {
            set edge $found
            if {$type in {hold_rising setup_rising} && $table ne "scalar"} {
                utl::error FLW 906 "$pin: $type $edge constraint is a table ($table), not a scalar"
            }
        }
        if {$type in {hold_rising setup_rising} && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> before model after]} {
            set key [list $pin $clock $type $edge]
            if {![dict exists $measured $key]} { utl::error FLW 907 "$pin: no derated $type $edge arc to $clock was measured" }
            set value [dict get $measured $key]
            set largest [expr {max($largest, abs($value - $model))}]
            if {abs($value - $model) > 150.0} {
                utl::error FLW 908 [format "%s: derated %s %s arc %.1f ps against %.1f ps in the model" $pin $type $edge $value $model]
            }
            set line [format "%s%.5f%s" $before $value $after]
            incr patched
        }
        lappend result $line
    }
    if {!$patched} { utl::error FLW 909 "no setup or hold arc found in $view" }
    set output [open $view w]
    puts -nonewline $output [join $result \n]
    close $output
    utl::info FLW 910 [format "%d check arcs of %s take their derated values, at most %.1f ps from the model's" $patched $view $largest]
}
