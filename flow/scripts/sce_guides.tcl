set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]

# Global placement takes every region as a fence, and counts the area of
# every placement blockage as fixed area inside each region. With soft
# blockages over the channels the regions read -3.5% utilization and the
# placer diverged (GPL-0305), so the channels have no rows instead
# (sce_channels.tcl).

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

proc sce_is_sequential {inst} {
    return [expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|TIE)} [[$inst getMaster] getName]]}]
}

# x on whole sites, inward, or the legaliser finds cells at a region's edge
# outside it. A box is also kept inside the core: the region under the west
# SRAM reached 1 um past the die's edge with the SRAM's halo, and the
# legaliser then ran for over ten minutes without finishing.
proc sce_site_x {x direction} {
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set origin [[[ord::get_db_block] getCoreArea] xMin]
    set steps [expr {double($x - $origin) / [$site getWidth]}]
    set steps [expr {$direction eq "east" ? int(ceil($steps)) : int(floor($steps))}]
    return [expr {$origin + $steps * [$site getWidth]}]
}

proc sce_region {name boxes members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set room 0.0
    set core [$block getCoreArea]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [sce_site_x [expr {max($x0, [$core xMin])}] east]
        set x1 [sce_site_x [expr {min($x1, [$core xMax])}] west]
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set room [expr {$room + double($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $members {
        $group addInst $inst
        set area [expr {$area + [[$inst getMaster] getArea]}]
    }
    utl::info FLW 874 [format "%s: %d cells, %.1f um2 in %.1f um2 (%.0f%%)" $name [llength $members] \
        [expr {$area / [$block getDbUnitsPerMicron] ** 2}] [expr {$room / [$block getDbUnitsPerMicron] ** 2}] \
        [expr {100.0 * $area / $room}]]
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
# pins, across their span, with its registers at half density. The group is
# the unit whose registers drive or take most of the partition's north-edge
# nets. Clock, scan enable and the other nets with more than a few pins are
# left out of that count.
set spines {}
set spine_units {}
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
    set area 0.0
    foreach inst [$block getInsts] {
        if {[sce_unit [$inst getName]] eq $unit} { set area [expr {$area + [[$inst getMaster] getArea]}] }
    }
    set rows [expr {min(int(ceil($area / 0.5 / ($east - $west) / $row_height)), ($strip_top - $strip_bottom) / $row_height)}]
    lappend spines [list $west $east [expr {$strip_bottom + $rows * $row_height}]]
    lappend spine_units $unit
}

# ELASTIC-BUFFER SRAMS
# The cells of an SRAM's own generate block (its write and read data
# registers) follow their pins under it, so they join the group of a region
# around it and no other.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set parts [split [$inst getName] .]
    set prefix ""
    for {set index [expr {[llength $parts] - 1}]} {$index >= 0} {incr index -1} {
        if {[regexp {^g_\w+\\\[\d+\\\]$} [lindex $parts $index]]} {
            set prefix [join [lrange $parts 0 $index] .].
            break
        }
    }
    lappend srams [list [$inst getBBox] $prefix]
}
set srams [lsort -command {apply {{a b} {expr {[[lindex $a 0] xMin] - [[lindex $b 0] xMin]}}}} $srams]
set halo [ord::microns_to_dbu [lindex $::env(SCE_MACRO_HALO) 0]]

proc sce_sram_prefix {name} {
    foreach sram $::sce_srams {
        set prefix [lindex $sram 1]
        if {$prefix ne "" && [string first $prefix $name] == 0} { return $prefix }
    }
    return ""
}
set ::sce_srams $srams

# MEMBERS
# A unit's registers, the logic in their input cones that no other unit's
# registers share, and the cells of the SRAMs inside its region. Names keep
# the unit only on registers, so the logic is found from the netlist.
proc sce_members {units sram_prefixes} {
    set block [ord::get_db_block]
    set owner [dict create]
    set members {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set prefix [sce_sram_prefix $name]
        if {$prefix ne ""} {
            if {$prefix in $sram_prefixes && ![[$inst getMaster] isBlock]} { lappend members $inst }
            continue
        }
        if {[sce_unit $name] ni $units || [[$inst getMaster] isBlock]} continue
        lappend members $inst
        if {![sce_is_sequential $inst]} continue
        set frontier [list $inst]
        while {[llength $frontier]} {
            set frontier [lassign $frontier current]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL" || [sce_is_sequential [$driver getInst]]} continue
                set cell [$driver getInst]
                if {[dict exists $owner [$cell getName]]} continue
                dict set owner [$cell getName] 1
                lappend frontier $cell
            }
        }
    }
    return [list $members [dict keys $owner]]
}

# The groups whose registers a cell's input cone reaches, remembered
proc sce_sources {cell} {
    if {[dict exists $::sce_source_memo $cell]} { return [dict get $::sce_source_memo $cell] }
    dict set ::sce_source_memo $cell {}
    set units {}
    foreach iterm [[[ord::get_db_block] findInst $cell] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[sce_is_sequential $inst]} {
            set prefix [sce_sram_prefix [$inst getName]]
            lappend units [expr {$prefix ne "" ? $prefix : [sce_unit [$inst getName]]}]
        } else {
            lappend units {*}[sce_sources [$inst getName]]
        }
    }
    set units [lsort -unique $units]
    dict set ::sce_source_memo $cell $units
    return $units
}
set ::sce_source_memo [dict create]

# A cell in the cones of two groups belongs to neither, and neither does one
# whose own cone reaches another group's registers or an SRAM's own: the
# pair adds of the returns and the combining of register read data belong
# to the spine groups between which they stand, and the elastic buffer's
# read data is combined at the SRAMs along the chain, so all three are left
# to the placer. In the live front end's region the chain's OR gates pulled
# the read data of the two eastern SRAMs west as two more bundles under the
# second SRAM.
set plans {}
set counts [dict create]
foreach {name units prefixes} [list live {u_live u_regfile} {} centre {u_correct u_regport} [lindex $srams 2 1]] {
    lassign [sce_members $units $prefixes] members cone
    dict set plans $name [list $members $cone]
    foreach cell $cone { dict incr counts $cell }
}
foreach unit $spine_units {
    lassign [sce_members [list $unit] {}] members cone
    dict set plans $unit [list $members $cone]
    foreach cell $cone { dict incr counts $cell }
}
proc sce_group {plan counts own} {
    lassign $plan members cone
    foreach name $cone {
        if {[dict get $counts $name] != 1} continue
        set foreign 0
        foreach unit [sce_sources $name] {
            if {$unit ni $own && $unit in $::sce_group_units} { set foreign 1 }
        }
        if {!$foreign} { lappend members [[ord::get_db_block] findInst $name] }
    }
    return $members
}
set ::sce_group_units [concat u_live u_regfile u_correct u_regport $spine_units [lmap sram $srams { lindex $sram 1 }]]

# Spine regions
foreach unit $spine_units spine $spines {
    lassign $spine west east top
    sce_region [string map {\\ {} [ _ ] {}} $unit] [list [list $west $strip_bottom $east $top]] [sce_group [dict get $plans $unit] $counts [list $unit]]
}

# LIVE FRONT END
# Beside the west SRAM and above the first spine group, so that the live
# samples enter the chain at its west end and leave for the spines without
# crossing an SRAM. The register file joins it: its thresholds and
# reciprocals go to the live front end and the replay path, and placed
# between the two, 180 of its nets crossed under the second SRAM. Global placement takes a region of several boxes as the
# box around them, so every region is one box.
set box [lindex $srams 0 0]
lassign [lindex $spines 0] spine_west spine_east spine_top
sce_region live [list [list [expr {[$box xMax] + $halo}] $spine_top $spine_east $strip_top]] \
    [sce_group [dict get $plans live] $counts {u_live u_regfile}]

# SRAM REGISTERS
# Each SRAM's write and read data registers stand under its pins, in rows
# enough for them at half density. Left free, the write bus that runs past
# all four SRAMs pulled them together: the middle half of the first SRAM's
# cells lay between x 11 and 157 um, and 46 of its nets crossed under the
# second SRAM. Regions over all the rows under the SRAMs left the rest of the
# strip too little room, and global placement diverged (GPL-0305). The SRAM
# over the two-way add shares that group's region instead.
foreach sram $srams index {0 1 2 3} {
    lassign $sram box prefix
    if {$index == 2 || $prefix eq ""} continue
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0 || [[$inst getMaster] isBlock]} continue
        lappend members $inst
        set area [expr {$area + [[$inst getMaster] getArea]}]
    }
    if {![llength $members]} continue
    set west [expr {[$box xMin] - $halo}]
    set east [expr {[$box xMax] + $halo}]
    set top [expr {$strip_bottom + ([$box yMin] - $halo - $strip_bottom) / $row_height * $row_height}]
    set rows [expr {int(ceil($area / 0.5 / ($east - $west) / $row_height))}]
    sce_region sram$index [list [list $west [expr {$top - $rows * $row_height}] $east $top]] $members
}

# TWO-WAY ADD AND REGISTER PORT
# Under and beside the SRAM between the second and third spine groups, which
# combine the returns of the two western and the two eastern partitions, so
# that each pair travels about half the distance between them. A region
# around the SRAM kept global placement from converging (overflow 0.63 after
# 870 iterations), so it ends under the SRAM's halo.
set box [lindex $srams 2 0]
set west [lindex $spines 1 1]
set east [lindex $spines 2 0]
if {[$box xMin] < $west || [$box xMax] > $east} { utl::error FLW 877 "the third SRAM is not between the second and third spines" }
sce_region centre [list [list $west $strip_bottom $east [expr {[$box yMin] - $halo}]]] [sce_group [dict get $plans centre] $counts {u_correct u_regport}]
