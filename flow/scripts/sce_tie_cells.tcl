# The tie fanout repair drops each tie cell on its load pin, inside the
# partitions and SRAMs too. They are handed to global placement, so that only
# macros and taps stand placed when the grid is checked.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus NONE
    incr released
}
utl::info FLW 871 "$released placed cells left to global placement"
