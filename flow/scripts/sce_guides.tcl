set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANNELS
# The channels between partitions hold only repeaters. Soft blockages keep
# global placement out of them and leave them to the legaliser and later
# buffering.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sce_part"} { lappend partitions [$inst getBBox] }
}
set partitions [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    $blockage setSoft
}
utl::info FLW 873 "[expr {[llength $partitions] - 1}] channels under soft blockage"
