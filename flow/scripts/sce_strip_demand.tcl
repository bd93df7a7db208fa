read_db $::env(DEMAND_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set bin_um 10.0
set bin [expr {round($bin_um * $dbu)}]
set die [$block getDieArea]

# STRIP
# The strip starts at the partitions' north edge. A net counts when one of
# its pins lies in the strip, so the pass-through between partitions does not.
set strip_bottom 0
set partitions {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "sce_part"} {
        lappend partitions $inst
        set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
    } elseif {[$master isBlock]} {
        lappend macros $inst
    }
}
if {[llength $partitions] != 4} { utl::error FLW 960 "[llength $partitions] partitions, expected 4" }
if {[llength $macros] != 4} { utl::error FLW 961 "[llength $macros] elastic-buffer macros, expected 4" }
set strip_top [$die yMax]
set margin [expr {$dbu / 2}]

# INSTANCE LABELS
# Flip-flops, macros and ports keep their RTL names. Synthesis leaves the
# logic between them anonymous, so each anonymous cell takes the label of the
# registers that it feeds. Buffers are looked through.
proc label_of_name {name} {
    if {[regexp {^g_spine\\\[([0-9])\\\]\.} $name -> k]} { return "spine$k" }
    if {[regexp {^u_live\.u_ebuf\.} $name]} { return ebuf }
    if {[regexp {^u_(live|replay|correct|outq|regport|regfile|sequencer)\.} $name -> unit]} { return $unit }
    if {[regexp {reset} $name]} { return reset }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]]
}

set label [dict create]
set anonymous {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} continue
    if {[is_buffer $inst]} continue
    set name [$inst getName]
    if {[regexp {^_[0-9]+_$} $name] || [string match "*TAP*" [$master getName]]} {
        lappend anonymous $inst
        continue
    }
    set text [label_of_name $name]
    if {$text ne ""} { dict set label $name $text }
}

proc sink_labels {net visited} {
    global label
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $visited $name]} continue
        dict set visited $name 1
        if {[[$inst getMaster] getName] eq "sce_part"} {
            lappend found "part[string index $name end]"
        } elseif {[is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[sink_labels [$out getNet] $visited]
                }
            }
        } elseif {[dict exists $label $name]} {
            lappend found [dict get $label $name]
        }
    }
    foreach bterm [$net getBTerms] { lappend found "port" }
    return $found
}

for {set pass 0} {$pass < 40 && [llength $anonymous]} {incr pass} {
    set left {}
    foreach inst $anonymous {
        set found {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend found {*}[sink_labels [$iterm getNet] [dict create]]
            }
        }
        set found [lsearch -all -inline -not -regexp $found {^(port|part[0-9])$}]
        if {[llength $found]} {
            set ranked [lsort -decreasing -integer -index 0 [lmap text [lsort -unique $found] { list [llength [lsearch -all $found $text]] $text }]]
            dict set label [$inst getName] [lindex $ranked 0 1]
        } else {
            lappend left $inst
        }
    }
    if {[llength $left] == [llength $anonymous]} break
    set anonymous $left
}

# NET BUNDLES
# A physical net is classed by the logical driver and sinks that the buffers
# between them hide.
proc driver_of {net visited} {
    global label
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] getName] eq "sce_part"} { return [list "part[string index $name end]" named $pin] }
        if {[[$inst getMaster] isBlock]} { return [list ebuf named $pin] }
        if {[is_buffer $inst] && ![dict exists $visited $name]} {
            dict set visited $name 1
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} { return [driver_of [$in getNet] $visited] }
            }
        }
        set kind [expr {[regexp {^_[0-9]+_$} $name] ? "logic" : "named"}]
        if {[dict exists $label $name]} { return [list [dict get $label $name] $kind $pin] }
        return [list other $kind $pin]
    }
    foreach bterm [$net getBTerms] { return [list port named [$bterm getName]] }
    return [list none named ""]
}

proc sinks_of {net visited} {
    global label
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] getName] eq "sce_part"} {
            lappend found [list "part[string index $name end]" $pin]
        } elseif {[[$inst getMaster] isBlock]} {
            lappend found [list macro $pin]
        } elseif {[is_buffer $inst]} {
            if {[dict exists $visited $name]} continue
            dict set visited $name 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[sinks_of [$out getNet] $visited] }
            }
        } elseif {[dict exists $label $name]} {
            lappend found [list [dict get $label $name] $pin]
        } else {
            lappend found [list other $pin]
        }
    }
    foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
    return $found
}

# Returns leave a partition's pins or a spine group's registers for the rest
# of the top. The broadcast reaches a spine group from anywhere else.
proc bundle_of {net} {
    if {[$net getSigType] in {CLOCK POWER GROUND}} { return clock }
    foreach iterm [$net getITerms] {
        if {[string match hold* [[$iterm getInst] getName]]} { return hold }
    }
    lassign [driver_of $net [dict create]] source kind source_pin
    set sinks [sinks_of $net [dict create]]
    set units [lsort -unique [lmap sink $sinks { lindex $sink 0 }]]
    set pins [lmap sink $sinks { lindex $sink 1 }]
    if {[lsearch -regexp $pins {^(CLK|clk|core_clk|fab_clk|cfg_clk)$}] >= 0} { return clock }
    if {$source eq "port" && [string match scan_* $source_pin]} { return scan }
    if {[llength $pins] && [llength [lsearch -all -regexp $pins {^(SI|scan_in.*|scan_out.*)$}]] == [llength $pins]} { return scan }
    if {$source eq "reset" || [lsearch -regexp $pins {_rst_n$}] >= 0 || [string match *_rst_n $source_pin]} { return reset }
    if {$source eq "ebuf" || "ebuf" in $units || "macro" in $units} { return ebuf }
    if {[regexp {^(part|spine)([0-9])$} $source -> level k] && $kind eq "named"} {
        set away [lsearch -all -inline -not -regexp $units "^(spine$k|part$k)\$"]
        return [expr {[llength $away] ? "return$k" : "spine_local"}]
    }
    set groups [lsearch -all -inline -regexp $units {^(spine|part)[0-9]$}]
    if {[llength $groups]} {
        if {[llength [lsort -unique [lmap group $groups { string index $group end }]]] == 1 && [regexp {^(part|spine)([0-9])$} $source -> level k] && "spine$k" in $groups} {
            return spine_local
        }
        return broadcast
    }
    foreach unit {live replay} {
        if {$source eq $unit || $unit in $units || ($source eq "port" && [string match ${unit}_* $source_pin])} { return $unit }
        if {[lsearch -glob $pins ${unit}_*] >= 0} { return $unit }
    }
    if {$source in {regport regfile sequencer} || [llength [lsearch -all -inline -regexp $units {^(regport|regfile|sequencer)$}]]} { return control }
    if {$source in {correct outq} || "correct" in $units || "outq" in $units} { return correct }
    return other
}

set bundles {broadcast return0 return1 return2 return3 ebuf live replay correct control scan reset hold spine_local other clock}
set bins [expr {int(ceil(double([$die xMax]) / $bin))}]
set count [dict create]
foreach bundle $bundles {
    for {set b 0} {$b < $bins} {incr b} { dict set count "$bundle,$b" 0 }
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set in_strip 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        if {$y >= $strip_bottom - $margin} { set in_strip 1 }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMax] >= $strip_bottom - $margin} { set in_strip 1 }
    }
    if {!$in_strip || [llength $xs] < 2} continue
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set bundle [bundle_of $net]
    for {set b [expr {$low / $bin}]} {$b <= $high / $bin && $b < $bins} {incr b} {
        set centre [expr {$b * $bin + $bin / 2}]
        if {$centre > $low && $centre < $high} { dict incr count "$bundle,$b" }
    }
}

# EAST-WEST TRACKS
# Free tracks of M2, M4 and M6 at each bin centre, over the strip's height:
# a track is taken where a supply strap of its layer covers it or a macro has
# an obstruction on that layer.
proc macro_layers {master} {
    set layers {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} { lappend layers [$layer getName] }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} { lappend layers [$layer getName] }
            }
        }
    }
    return [lsort -unique $layers]
}

set capacity [dict create]
foreach layer_name {M2 M4 M6} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    lassign [$grid getGridPatternY 0] first tracks pitch
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set blocked {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
                if {[$wire yMax] < $strip_bottom || [$wire yMin] > $strip_top} continue
                lappend blocked [list [$wire xMin] [$wire xMax] [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
            }
        }
    }
    foreach inst $macros {
        if {$layer_name ni [macro_layers [$inst getMaster]]} continue
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box xMax] [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
    }
    for {set b 0} {$b < $bins} {incr b} {
        set centre [expr {$b * $bin + $bin / 2}]
        set local {}
        foreach entry $blocked {
            lassign $entry xlow xhigh
            if {$centre >= $xlow && $centre <= $xhigh} { lappend local $entry }
        }
        set free 0
        for {set index 0} {$index < $tracks} {incr index} {
            set y [expr {$first + $index * $pitch}]
            if {$y < $strip_bottom || $y > $strip_top} continue
            set taken 0
            foreach entry $local {
                if {$y > [lindex $entry 2] && $y < [lindex $entry 3]} { set taken 1; break }
            }
            if {!$taken} { incr free }
        }
        dict set capacity $layer_name $b $free
    }
}

# REPORT
set out [open $::env(DEMAND_OUT) w]
puts $out "x_um,[join $bundles ,],signal_total,M2_free,M4_free,M6_free,tracks_free"
for {set b 0} {$b < $bins} {incr b} {
    set row [list [format %.0f [expr {$b * $bin_um}]]]
    set total 0
    foreach bundle $bundles {
        set value [dict get $count "$bundle,$b"]
        lappend row $value
        if {$bundle ne "clock"} { incr total $value }
    }
    lappend row $total
    set tracks 0
    foreach layer_name {M2 M4 M6} {
        set value [dict get $capacity $layer_name $b]
        lappend row $value
        incr tracks $value
    }
    lappend row $tracks
    puts $out [join $row ,]
}
close $out
utl::info FLW 962 [format "strip from y %.2f to %.2f um, %d bins of %.0f um written to %s" \
    [expr {double($strip_bottom) / $dbu}] [expr {double($strip_top) / $dbu}] $bins $bin_um $::env(DEMAND_OUT)]
