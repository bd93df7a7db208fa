# SETUP REPAIR
# Both corners are loaded, so setup is repaired at the slow one. Hold waits
# for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REGIONS OFF
# The regions of sce_guides.tcl have placed their groups. Left on, they kept
# the clock tree's buffers, which belong to no group, outside them: in the
# live front end a leaf buffer drove 47.6 fF to sinks inside, and its
# registers were clocked up to 206 ps apart after the tree.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

source $::env(SCE_SCRIPTS)/sce_place_report.tcl
