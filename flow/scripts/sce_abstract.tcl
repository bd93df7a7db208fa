source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# One corner a session, as for the partition: with several loaded, every
# view would get the slow clock-to-output.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} { utl::error FLW 701 "views are written one corner a session, got: $view_corner" }
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCE_HANDOFF_ODB)

# The partitions are timed by their own views at this corner, as in the
# top's flow, so their Liberty must be among the corner's files.
set partitions [get_cells -filter "ref_name == sce_part" *]
if {[llength $partitions] != 4} { utl::error FLW 702 "[llength $partitions] sce_part instances in the top, not 4" }
if {[get_lib_cells -quiet */sce_part] eq ""} { utl::error FLW 703 "no sce_part Liberty view read for $view_corner" }

# The model is of functional mode as delivered, with scan_en held at 0, so the
# flow's switch that leaves scan_en free is cleared. The constraints carry no
# set_driving_cell, which write_timing_model would add into every arc.
# The first session only measures the derated setup and hold arcs, from
# constraints without the port budgets.
set views $::env(SCE_VIEWS_DIR)
set step $::env(SCE_VIEW_STEP)
if {$step ni {checks model}} { utl::error FLW 706 "SCE_VIEW_STEP is $step, not checks or model" }
source [file join [file dirname [info script]] view_check_arcs.tcl]
set checks_file $views/checks_$view_corner.tcl
unset -nocomplain ::env(SCE_FLOW)
set ::clock_tree_built 1
if {$step eq "checks"} {
    read_sdc [view_check_arcs::constraints $::env(SCE_VIEWS_SDC) $views/checks_$view_corner.sdc]
} else {
    read_sdc $::env(SCE_VIEWS_SDC)
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
set spef [file rootname $::env(SCE_HANDOFF_ODB)].spef
if {![file exists $spef]} { utl::error FLW 704 "no SPEF beside $::env(SCE_HANDOFF_ODB)" }
read_spef $spef
if {$step eq "checks"} {
    view_check_arcs::measure $checks_file
    exit 0
}

# VIEWS
set view $views/sce_$view_corner.lib
write_timing_model -scene $view_corner -library_name sce_$view_corner -cell_name sce $view
view_check_arcs::patch $view $checks_file
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/sce.lef
}
utl::info FLW 705 "sce views for $view_corner written to $views"
