set block [ord::get_db_block]

# CHANNELS
# The channels between partitions hold no cell. Global placement put 618
# logic cells and 262 of its own buffers into their rows when they were left
# open, some of them 190 um from the strip, and a soft blockage over them
# breaks the placement regions. Their rows and taps are removed instead.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sce_part"} { lappend partitions [$inst getBBox] }
}
set partitions [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]
set channels {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend channels [list [$west xMax] [$east xMin] [$west yMax]]
}
proc sce_in_channel {box channels} {
    foreach channel $channels {
        lassign $channel x0 x1 top
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] <= $top} { return 1 }
    }
    return 0
}
set rows 0
foreach row [$block getRows] {
    if {![sce_in_channel [$row getBBox] $channels]} continue
    odb::dbRow_destroy $row
    incr rows
}
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} continue
    if {![sce_in_channel [$inst getBBox] $channels]} continue
    odb::dbInst_destroy $inst
    incr taps
}
utl::info FLW 878 "$rows rows and $taps taps removed from [llength $channels] channels"
