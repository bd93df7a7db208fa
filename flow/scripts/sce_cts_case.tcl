source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

# The tree's database as the post-tree hook sees it, with one fault planted
# before its checks run.
set ::clock_tree_built 1
source $::env(SCE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
source $::env(SCE_CASE)

source $::env(SCE_SCRIPTS)/sce_cts_checks.tcl
sce_cts::constraints
foreach {clock latency} $::env(SCE_PART_LATENCY) {
    sce_cts::latency_in_view $clock $latency
}
