source $::env(SCE_SCRIPTS)/sce_scan_stitch.tcl
source $::env(SCE_SCRIPTS)/sce_port_buffers.tcl
source $::env(SCE_SCRIPTS)/sce_macro_check.tcl

# Port buffers and the cells that placement adds join the supplies here.
global_connect
source $::env(SCE_SCRIPTS)/sce_supply_check.tcl
utl::info FLW 872 "every supply pin on its net after global placement"
