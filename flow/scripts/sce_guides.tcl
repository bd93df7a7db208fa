set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CHANNELS
# The channels between partitions hold only repeaters. Soft blockages keep
# global placement out of them and leave them to the legaliser and later
# buffering.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sce_part"} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set west_box [$west getBBox]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [[$east getBBox] xMin] [$west_box yMax]]
    $blockage setSoft
}
utl::info FLW 873 "[expr {[llength $partitions] - 1}] channels under soft blockage"

# The first part of an instance name, up to the first hierarchy divider
proc sce_unit {name} {
    return [lindex [split $name .] 0]
}

# Regions are INCLUSIVE: the group's cells must stand inside, and other
# cells may join them. A fence would keep the rest of the strip out of a
# spine's full 36 um and crowd it into the stretches around the SRAMs.
proc sce_region {name boxes members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1
    utl::info FLW 874 [format "%s: %d cells in x %.2f to %.2f um" $name [llength $members] \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns [lindex $boxes end 2]]]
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
# Each spine group stands in full-height rows directly above its own
# partition's spine pins. The group is the unit whose registers drive or take
# most of the partition's north-edge nets. Clock, scan enable and the other
# nets with more than a few pins are left out of that count.
set strip_bottom [[[lindex $partitions 0] getBBox] yMax]
set strip_top [$core yMax]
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
    sce_region [string map {\\ {} [ _ ] {}} $unit] [list [list $west $strip_bottom $east $strip_top]] $members
    lappend spines [list $west $east]
}

# ELASTIC-BUFFER SRAMS
# The cells of an SRAM's own generate block (its write and read data
# registers) follow their pins under it, so they join no other group.
set ::sce_sram_units {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set parts [split [$inst getName] .]
    for {set index [expr {[llength $parts] - 1}]} {$index >= 0} {incr index -1} {
        if {[regexp {^g_\w+\\\[\d+\\\]$} [lindex $parts $index]]} {
            lappend ::sce_sram_units [join [lrange $parts 0 $index] .].
            break
        }
    }
}
proc sce_in_sram_unit {name} {
    foreach prefix $::sce_sram_units {
        if {[string first $prefix $name] == 0} { return 1 }
    }
    return 0
}

# LIVE FRONT END
# Beside and under the west SRAM, west of the first spine, so that the live
# samples enter the chain at its west end and leave for the spines without
# crossing an SRAM. Its registers alone fill 59% of the rows beside the SRAM,
# so the rows under it are part of the region.
set members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[sce_unit $name] ne "u_live" || [[$inst getMaster] isBlock] || [sce_in_sram_unit $name]} continue
    lappend members $inst
}
sce_region live [list [list [$core xMin] $strip_bottom [lindex $spines 0 0] $strip_top]] $members

# TWO-WAY ADD AND REGISTER PORT
# Between the second and third spine groups, which combine the returns of
# the two western and the two eastern partitions, so that each pair travels
# about half the distance between them.
set members {}
foreach inst [$block getInsts] {
    if {[sce_unit [$inst getName]] in {u_correct u_regport}} { lappend members $inst }
}
if {![llength $members]} { utl::error FLW 876 "no cell of u_correct or u_regport" }
sce_region centre [list [list [lindex $spines 1 1] $strip_bottom [lindex $spines 2 0] $strip_top]] $members
