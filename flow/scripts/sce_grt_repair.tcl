# REPAIR ON GLOBAL ROUTES
# The flow's own repair reroutes incrementally, and after about 450 hold and
# setup buffers that reroute ran on one thread for over 12 minutes in two
# trials. The design is repaired here instead (SKIP_INCREMENTAL_REPAIR) and
# then routed again in full, with the flow's own router settings.
estimate_parasitics -global_routing

# The frame-store inputs of u_part0 are reached through the 3 um west margin,
# which the port buffers already fill, and hold buffers there made global
# routing overflow. Their nets are held out of repair. Their hold is set by the
# tree, which delays the top's fab_clk registers for it.
set held_nets {}
foreach pin [get_pins u_part0/fsbus_in_*] {
    set net [get_nets -of_objects $pin]
    lappend held_nets $net
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        lappend held_nets [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    }
}
set_dont_touch $held_nets
utl::info FLW 946 "[llength $held_nets] frame-store input nets held out of repair"

set before [llength [[ord::get_db_block] getInsts]]
repair_design_helper
repair_timing_helper
utl::info FLW 944 "[expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added by repair on global routes"
detailed_placement
if {[catch {check_placement -verbose} message]} { utl::error FLW 945 "placement is not legal: $message" }
unset_dont_touch $held_nets

# The router stops on any overflow.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

source $::env(SCE_SCRIPTS)/sce_grt_report.tcl
