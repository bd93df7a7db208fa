set failures 0

proc fail {check message} {
    global failures
    puts "FAIL $check: $message"
    incr failures
}

proc pass {check message} {
    puts "PASS $check: $message"
}

proc finish {} {
    global failures
    if {$failures} {
        puts "floorplan check: $failures failed"
        exit 1
    }
    puts "floorplan check: all passed"
    exit 0
}

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns [expr {round($value)}]]]
}

# INPUTS
# OpenROAD passes no script arguments, so the database, the settings files (later
# ones override earlier ones) and an optional fault script come from the environment.
foreach name {FLOORPLAN_DB FLOORPLAN_SETTINGS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail read "$name is not set"
        finish
    }
}

set settings [dict create]
foreach file $::env(FLOORPLAN_SETTINGS) {
    if {[catch {open $file r} handle]} {
        fail read "cannot open $file"
        finish
    }
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $handle
}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $key] || ![regexp {^[A-Za-z0-9.]+$} [dict get $settings $key]]} {
        fail read "no literal $key in the settings"
        finish
    }
}

if {[catch {read_db $::env(FLOORPLAN_DB)} message]} {
    fail read "cannot read $::env(FLOORPLAN_DB): $message"
    finish
}
set block [ord::get_db_block]
if {[info exists ::env(FLOORPLAN_FAULT)] && $::env(FLOORPLAN_FAULT) ne ""} {
    if {[catch {source $::env(FLOORPLAN_FAULT)} message]} {
        fail read "fault script $::env(FLOORPLAN_FAULT): $message"
        finish
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set unit [expr {double([[ord::get_db] getDbuPerMicron]) ** 2}]
if {[$core area] <= 0} {
    fail read "the database has no core area"
    finish
}

set banks {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
    } else {
        lappend cells $inst
    }
}

# UTILIZATION
# Cells, taps and macros over the core. The 52% target is judged on the routed
# database within 2 points; at placement only more than 8 points over fails.
set area 0.0
foreach inst [$block getInsts] { set area [expr {$area + [[$inst getMaster] getArea]}] }
set utilization [expr {100.0 * $area / [$core area]}]
set message [format "%.1f%% of a %.1f um2 core" $utilization [expr {[$core area] / $unit}]]
if {$utilization > 60.0} { fail utilization "$message, over 52% + 8 points" } else { pass utilization $message }

# KEEP-OUTS
# No standard cell may enter a macro's halo.
set before $failures
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
set intruders {}
foreach bank $banks {
    set box [$bank getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
        if {![$cell isPlaced]} continue
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
            lappend intruders "[$cell getName] near [$bank getName]"
        }
    }
}
if {[llength $intruders]} {
    fail keep-outs "[llength $intruders] cells inside a halo: [join [lrange $intruders 0 4] {, }]"
}
if {$failures == $before} {
    pass keep-outs "halos of [dict get $settings MACRO_ROWS_HALO_X] x [dict get $settings MACRO_ROWS_HALO_Y] um clear"
}

# BANKS
# Two columns of four, flush with the west and east core edges, with their
# pins towards the centre. A column holds the same two parities of both
# buffers, and leaves at least 9 um between its second and third bank.
set before $failures
set placed {}
set columns [dict create west {} east {}]
foreach bank $banks {
    set name [$bank getName]
    if {[[$bank getMaster] getName] ne "fakeram7_128x64" || ![regexp {u_bank([0-7])\M} $name -> index]} {
        fail banks "unexpected macro $name"
        continue
    }
    set box [$bank getBBox]
    if {[$box xMin] == [$core xMin]} {
        set side west
        set orient MY
    } elseif {[$box xMax] == [$core xMax]} {
        set side east
        set orient R0
    } else {
        fail banks "$name is not flush with a side of the core"
        continue
    }
    if {[$bank getOrient] ne $orient} { fail banks "$name in the $side column is [$bank getOrient], not $orient" }

    foreach iterm [$bank getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {($side eq "west" && [$pin xMax] < [$box xMax]) || ($side eq "east" && [$pin xMin] > [$box xMin])} {
            fail banks "$name has pin [[$iterm getMTerm] getName] away from the centre"
            break
        }
    }
    dict lappend columns $side [list [$box yMin] [$box yMax] $index]
}
if {[llength $banks] != 8} { fail banks "[llength $banks] macros, not 8 banks" }
dict for {side column} $columns {
    set column [lsort -integer -index 0 $column]
    if {[llength $column] != 4} {
        fail banks "$side column holds [llength $column] banks"
        continue
    }
    set parities {0 {} 1 {}}
    foreach entry $column {
        set index [lindex $entry 2]
        dict lappend parities [expr {$index / 4}] [expr {$index % 4}]
    }
    if {[lsort [dict get $parities 0]] ne [lsort [dict get $parities 1]] || [llength [lsort -unique [dict get $parities 0]]] != 2} {
        fail banks "$side column holds banks [lmap entry $column {lindex $entry 2}], not two parities of each buffer"
    }
    set gap [expr {[lindex $column 2 0] - [lindex $column 1 1]}]
    if {$gap < [ord::microns_to_dbu 9.0]} { fail banks "$side column leaves [microns $gap] um for the pass-through" }
    lappend placed "$side [lmap entry $column {lindex $entry 2}] with a [microns $gap] um gap"
}
if {$failures == $before} { pass banks "south to north: [join $placed {; }]" }

# PIN SIDES
# Spine pins centred on the north edge, between the bank columns. The
# pass-through enters on the west edge and leaves on the east edge at mid-height,
# bit for bit at the same height and layer. M4 pins must lie clear of the banks.
set before $failures
set spine {}
set west [dict create]
set east [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail pins "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[regexp {^fsbus_in_(.*)$} $name -> bit]} {
        if {[$box xMin] != [$die xMin]} { fail pins "$name is not on the west edge" }
        dict set west $bit [list [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
    } elseif {[regexp {^fsbus_out_(.*)$} $name -> bit]} {
        if {[$box xMax] != [$die xMax]} { fail pins "$name is not on the east edge" }
        dict set east $bit [list [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
    } else {
        if {[$box yMax] != [$die yMax]} { fail pins "$name is not on the north edge" }
        lappend spine [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}

set inner_west [$core xMin]
set inner_east [$core xMax]
foreach bank $banks {
    set box [$bank getBBox]
    if {[$box xMin] == [$core xMin]} { set inner_west [expr {max($inner_west, [$box xMax])}] }
    if {[$box xMax] == [$core xMax]} { set inner_east [expr {min($inner_east, [$box xMin])}] }
}
if {[llength $spine]} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set centre [expr {([tcl::mathfunc::min {*}$spine] + [tcl::mathfunc::max {*}$spine]) / 2.0}]
    if {abs($centre - $middle) > [ord::microns_to_dbu 2.0]} {
        fail pins "spine centred at [microns $centre] um, not at [microns $middle] um"
    }
    if {[tcl::mathfunc::min {*}$spine] < $inner_west || [tcl::mathfunc::max {*}$spine] > $inner_east} {
        fail pins "spine pins reach over a bank column"
    }
}

if {![dict size $west] || [lsort [dict keys $west]] ne [lsort [dict keys $east]]} {
    fail pins "fsbus_in and fsbus_out bits do not match"
} else {
    set heights {}
    dict for {bit slot} $west {
        if {$slot ne [dict get $east $bit]} { fail pins "fsbus bit $bit differs between west and east" }
        lassign $slot y layer
        lappend heights $y
        if {$layer eq "M4"} {
            foreach bank $banks {
                set box [$bank getBBox]
                if {$y > [$box yMin] - $halo_y && $y < [$box yMax] + $halo_y} { fail pins "fsbus bit $bit on M4 runs into [$bank getName]" }
            }
        }
    }
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set centre [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2.0}]
    if {abs($centre - $middle) > [ord::microns_to_dbu 2.0]} {
        fail pins "pass-through centred at [microns $centre] um, not at mid-height [microns $middle] um"
    }
}
if {$failures == $before} { pass pins "[llength $spine] spine pins north, [dict size $west] pass-through pairs west and east" }

# SCAN
# Every flip-flop is an SDFH on a chain from scan_in to scan_out of the same
# index. Chains 0 to 3 hold core_clk flops and chain 4 fab_clk flops. Buffers
# and inverters on the way (port buffers, hold buffers) are followed.

# The pins and ports that a net reaches through buffers, as kind and object pairs.
proc through_buffers {net} {
    set reached {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend reached pin $iterm
            }
        }
        foreach bterm [$net getBTerms] { lappend reached port $bterm }
    }
    return $reached
}

proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : "NULL"}]
        if {$input eq "NULL"} {
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} { set input $candidate; break }
            }
        }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set before $failures
set flops {}
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        if {[string match SDFH* $master]} {
            lappend flops $cell
        } else {
            fail scan "[$cell getName] is $master, not a scan flip-flop"
        }
    }
}
if {![llength $flops]} { fail scan "no scan flip-flops" }

foreach name {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]} {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail scan "scan port $name missing or unconnected" }
}

set enable [$block findBTerm scan_en]
if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    set enabled [dict create]
    foreach {kind reached} [through_buffers [$enable getNet]] {
        if {$kind eq "pin"} { dict set enabled [[$reached getInst] getName] 1 }
    }
    set missing 0
    foreach flop $flops {
        if {![dict exists $enabled [$flop getName]]} { incr missing }
    }
    if {$missing} { fail scan "$missing scan flip-flops have SE off scan_en" }
}

set on_chain [dict create]
for {set chain 0} {$chain < 5} {incr chain} {
    set clock [expr {$chain < 4 ? "core_clk" : "fab_clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
    set net [$port getNet]
    set length 0
    set ended ""
    while {$ended eq ""} {
        set next {}
        foreach {kind reached} [through_buffers $net] {
            if {$kind eq "port"} {
                if {[string match scan_out* [$reached getName]]} { set ended [$reached getName] }
            } elseif {[[$reached getMTerm] getName] eq "SI"} {
                lappend next [$reached getInst]
            }
        }
        if {$ended ne ""} break
        if {[llength $next] != 1} {
            fail scan "chain $chain branches or breaks after $length flops"
            set ended broken
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $on_chain [$flop getName]]} {
            fail scan "chain $chain loops at [$flop getName]"
            set ended broken
            break
        }
        dict set on_chain [$flop getName] $chain
        set source [clock_source [$flop findITerm CLK]]
        if {$source ne $clock} { fail scan "chain $chain takes [$flop getName] on ${source}, not $clock" }
        set net [[$flop findITerm QN] getNet]
        incr length
    }
    if {$ended eq "broken"} continue
    if {$ended ne "scan_out\[$chain\]"} {
        fail scan "chain $chain ends at $ended"
    } else {
        pass scan "chain $chain: $length flops on $clock"
    }
}
set unchained [expr {[llength $flops] - [dict size $on_chain]}]
if {$unchained} { fail scan "$unchained scan flip-flops are on no chain" }

# ROUTING LAYERS
# Signals on M2 to M6 only, and the supply pins on M6 straps, where the top lands
# its M7. There are no wires yet at placement; the router keeps to the flow's layers.
set before $failures
set minimum [dict get $settings MIN_ROUTING_LAYER]
set maximum [dict get $settings MAX_ROUTING_LAYER]
if {$minimum ne "M2" || $maximum ne "M6"} {
    fail layers "the flow routes $minimum to $maximum, not M2 to M6"
}
set tech [[ord::get_db] getTech]
set top [[$tech findLayer M6] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$level != $top} { fail layers "supply pin [$bterm getName] on [[$box getTechLayer] getName]" }
            } elseif {$level < 2 || $level > $top} {
                fail layers "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
if {$failures == $before} { pass layers "signals $minimum to $maximum, supply pins on M6" }

finish
