# PORT BUDGETS FROM THE TREE
# The budgets count from the mean clock arrival at the registers, which exists
# only once the tree is built, so the constraints are read again here. The flow
# has unset SDC_FILE by now, hence a variable of our own.
set ::clock_tree_built 1
source $::env(SCE_PART_SDC)
estimate_parasitics -placement

# REPAIR
# Setup and hold at both corners, then legalize what repair moved.
repair_timing_helper
detailed_placement
estimate_parasitics -placement
