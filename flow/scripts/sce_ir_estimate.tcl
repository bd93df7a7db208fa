source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SCE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021). The value is the one sign-off takes.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

# MACRO POWER
# The SRAMs and partitions have no power in their views. The SRAMs carry the
# specification's estimate at their access rate under the power virus, and
# each partition its banks' share plus its logic at the top's mean power per
# cell over the partition's planned 24,000 cells.
set block [ord::get_db_block]
set ebuf_mw 1.125
set bank_mw [expr {8 * 1.875}]
set partition_cells 24000
set logic_mw 0.0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    incr cells
}
tee -quiet -variable power_report [list report_power -scene slow]
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_watts
set cell_mw [expr {$total_watts * 1000.0 / $cells}]
set partition_mw [expr {$bank_mw + $partition_cells * $cell_mw}]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ebuf_mw / 1000}] }
        sce_part { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw / 1000}] }
    }
}

# DROP
# The bumps are the only sources, each a 16 um square on M9.
set supply 0.63
set out [open $::env(REPORTS_DIR)/ir_estimate.txt w]
puts $out [format "top cells %d at %.4f mW each (report_power, default activity); partition %.1f mW; SRAM %.3f mW" \
    $cells $cell_mw $partition_mw $ebuf_mw]
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    tee -quiet -variable text [list analyze_power_grid -net $net -corner slow \
        -vsrc $::env(REPORTS_DIR)/bumps_$net.loc -voltage_file $::env(REPORTS_DIR)/ir_$net.csv]
    puts $out "$net\n$text"
    if {[regexp -line {Worstcase IR drop:\s+(\S+)\s*V} $text -> drop]} {
        puts $out [format "%s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {$drop * 1000}] [expr {100 * $drop / $supply}] $supply]
    }
}
close $out
puts [exec cat $::env(REPORTS_DIR)/ir_estimate.txt]
