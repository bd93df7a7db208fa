# SETUP REPAIR
# Both corners are loaded, so setup is repaired at the slow one. Hold waits
# for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(SCE_SCRIPTS)/sce_place_report.tcl
