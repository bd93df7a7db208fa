set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Global placement takes every region as a fence, and counts the area of
# every placement blockage as fixed area inside each region. With soft
# blockages over the channels the regions read -3.5% utilization and the
# placer diverged (GPL-0305), so the channels are left open. Only repeaters
# and port buffers have reason to go there.

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sce_part"} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set strip_bottom [[[lindex $partitions 0] getBBox] yMax]
set strip_top [$core yMax]

# The first part of an instance name, up to the first hierarchy divider
proc sce_unit {name} {
    return [lindex [split $name .] 0]
}

# A group's registers fill half of its region, which is as wide as the span
# it is given and as many rows tall as that needs, from the strip's bottom
# or from the top of the span given. Since the region is a fence to the
# placer, the group's logic and later buffers stand around it.
proc sce_region {name west east bottom top members} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set area 0.0
    foreach inst $members {
        set area [expr {$area + [[$inst getMaster] getArea]}]
    }
    set rows [expr {int(ceil($area / 0.5 / ($east - $west) / $row_height))}]
    set rows [expr {min($rows, ($top - $bottom) / $row_height)}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west $bottom $east [expr {$bottom + $rows * $row_height}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 874 [format "%s: %d cells, %.1f um2, in x %.2f to %.2f um, %d rows from y %.2f um" $name [llength $members] \
        [expr {$area / $dbu / $dbu}] [ord::dbu_to_microns $west] [ord::dbu_to_microns $east] $rows [ord::dbu_to_microns $bottom]]
}

# The unit of the register that drives or takes a net, through an inverter
# or buffer at most, or empty
proc sce_register_units {net} {
    set units {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            lappend units [sce_unit [$inst getName]]
        } elseif {[regexp {^(INV|BUF)} $master] && [$iterm isOutputSignal]} {
            set input [[$inst findITerm A] getNet]
            if {$input eq "NULL"} continue
            foreach driver [$input getITerms] {
                if {[$driver isOutputSignal] && [regexp {^(DFF|SDF)} [[[$driver getInst] getMaster] getName]]} {
                    lappend units [sce_unit [[$driver getInst] getName]]
                }
            }
        }
    }
    return $units
}

# SPINE GROUPS
# Each spine group stands in rows directly above its own partition's spine
# pins, across their span. The group is the unit whose registers drive or
# take most of the partition's north-edge nets. Clock, scan enable and the
# other nets with more than a few pins are left out of that count.
set spines {}
foreach part $partitions {
    set top [[$part getBBox] yMax]
    set xs {}
    set units {}
    foreach iterm [$part getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set rect [$iterm getBBox]
        if {[$rect yMax] < $top} continue
        lappend xs [$rect xMin] [$rect xMax]
        if {[llength [[$iterm getNet] getITerms]] > 4} continue
        foreach unit [sce_register_units [$iterm getNet]] {
            dict incr units $unit
        }
    }
    if {![dict size $units]} { utl::error FLW 875 "no spine register on the north edge of [$part getName]" }
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set members {}
    foreach inst [$block getInsts] {
        if {[sce_unit [$inst getName]] eq $unit} { lappend members $inst }
    }
    sce_region [string map {\\ {} [ _ ] {}} $unit] $west $east $strip_bottom $strip_top $members
    lappend spines [list $west $east]
}

# ELASTIC-BUFFER SRAMS
# The cells of an SRAM's own generate block (its write and read data
# registers) follow their pins under it, so they join no other group.
set srams {}
set ::sce_sram_units {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    lappend srams [$inst getBBox]
    set parts [split [$inst getName] .]
    for {set index [expr {[llength $parts] - 1}]} {$index >= 0} {incr index -1} {
        if {[regexp {^g_\w+\\\[\d+\\\]$} [lindex $parts $index]]} {
            lappend ::sce_sram_units [join [lrange $parts 0 $index] .].
            break
        }
    }
}
set srams [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $srams]
set halo [ord::microns_to_dbu [lindex $::env(SCE_MACRO_HALO) 0]]
proc sce_in_sram_unit {name} {
    foreach prefix $::sce_sram_units {
        if {[string first $prefix $name] == 0} { return 1 }
    }
    return 0
}

# LIVE FRONT END
# Beside the west SRAM, between its halo and the first spine, so that the
# live samples enter the chain at its west end and leave for the spines
# without crossing an SRAM.
set members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[sce_unit $name] ne "u_live" || [[$inst getMaster] isBlock] || [sce_in_sram_unit $name]} continue
    lappend members $inst
}
sce_region live [expr {[[lindex $srams 0] xMax] + $halo}] [lindex $spines 0 0] $strip_bottom $strip_top $members

# TWO-WAY ADD AND REGISTER PORT
# Under the SRAM between the second and third spine groups, which combine
# the returns of the two western and the two eastern partitions, so that
# each pair travels about half the distance between them.
set members {}
foreach inst [$block getInsts] {
    if {[sce_unit [$inst getName]] in {u_correct u_regport}} { lappend members $inst }
}
if {![llength $members]} { utl::error FLW 876 "no cell of u_correct or u_regport" }
set centre {}
foreach box $srams {
    if {[$box xMin] > [lindex $spines 1 1] && [$box xMax] < [lindex $spines 2 0]} { set centre $box }
}
if {$centre eq ""} { utl::error FLW 877 "no SRAM between the second and third spines" }
sce_region centre [expr {[$centre xMin] - $halo}] [expr {[$centre xMax] + $halo}] $strip_bottom \
    [expr {[$centre yMin] - $halo}] $members
