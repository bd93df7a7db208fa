read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# The floorplan as the macro check sees it, with one fault planted first
source $::env(SCE_CASE)
source $::env(SCE_SCRIPTS)/sce_macro_check.tcl
