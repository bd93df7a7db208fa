source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# One corner a session: with several loaded, every view would get the slow
# clock-to-output and hide hold misses at the top.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} { utl::error FLW 901 "views are written one corner a session, got: $view_corner" }
set views $::env(SCE_VIEWS_DIR)
set step $::env(SCE_VIEW_STEP)
set checks_file $views/checks_$view_corner.tcl
if {$step ni {checks model}} { utl::error FLW 904 "SCE_VIEW_STEP is $step, not checks or model" }

# CHECK ARCS
# The first session measures the derated setup and hold arcs on the kit's
# own Liberty. A placed partition has no tree and no extracted wires, and its
# views serve only the top's synthesis, so their arcs stay as the model
# writes them.
source [file join [file dirname [info script]] view_check_arcs.tcl]
set derated [file exists [file rootname $::env(SCE_PART_ODB)].spef]
if {$step eq "checks" && !$derated} {
    utl::warn FLW 912 "no SPEF beside $::env(SCE_PART_ODB), so the check arcs keep the model's nominal values"
    exit 0
}
if {$step eq "checks"} {
    define_corners $view_corner
    foreach source $::env([string toupper $view_corner]_LIB_FILES) { read_liberty -corner $view_corner $source }
    read_db $::env(SCE_PART_ODB)
    set ::clock_tree_built 1
    read_sdc [view_check_arcs::constraints $::env(SCE_VIEWS_SDC) $views/checks_$view_corner.sdc]
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    set spef [file rootname $::env(SCE_PART_ODB)].spef
    if {[file exists $spef]} {
        read_spef $spef
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    }
    view_check_arcs::measure $checks_file
    exit 0
}

# EARLY PIN CAPACITANCE
# write_timing_model builds each clock-to-output arc from the late arrival,
# which takes the upper end of every pin's capacitance range. The top times
# hold on that arc, while flat timing takes the lower end, so the views are
# read with run-time Liberty copies whose ranges are closed to the lower end.
# Setup across the boundary loses the same few percent of pessimism.
set copies $views/liberty
file mkdir $copies
define_corners $view_corner
foreach source $::env([string toupper $view_corner]_LIB_FILES) {
    set input [open $source r]
    if {[file extension $source] eq ".gz"} { zlib push gunzip $input }
    set text [read $input]
    close $input
    set closed [regsub -all {(capacitance_range\s*\(\s*)([^,\s]+)(\s*,\s*)[^)\s]+} $text {\1\2\3\2} text]
    set copy $copies/[file tail [regsub {\.gz$} $source {}]]
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    puts "$copy: $closed capacitance ranges closed"
    read_liberty -corner $view_corner $copy
    file delete $copy
}
read_db $::env(SCE_PART_ODB)

# The constraints are the partition's own without set_driving_cell, which
# write_timing_model would add into every arc.
set ::clock_tree_built 1
read_sdc $::env(SCE_VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
# The routed database comes with its extracted SPEF. ASAP7 has one set of
# extraction rules, so one SPEF serves every corner.
set spef [file rootname $::env(SCE_PART_ODB)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    utl::warn FLW 903 "no SPEF beside $::env(SCE_PART_ODB), views use parasitics estimated from placement"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set view $views/sce_part_$view_corner.lib
write_timing_model -scene $view_corner -library_name sce_part_$view_corner -cell_name sce_part $view

if {$derated} {
    view_check_arcs::patch $view $checks_file
}
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/sce_part.lef
}
utl::info FLW 902 "sce_part views for $view_corner written to $views"
