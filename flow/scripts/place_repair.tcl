# SETUP REPAIR
# Both corners are loaded, so the repair works on the worst of the two.
estimate_parasitics -placement
repair_timing_helper -setup
