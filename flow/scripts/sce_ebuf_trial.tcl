source $::env(SCRIPTS_DIR)/util.tcl
set work $::env(SCE_TRIAL_DIR)

# DESIGN
# One elastic-buffer SRAM with every signal pin on a net of its own: each
# input driven by a buffer, each output loading one, as in the strip.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef

set directions {}
set bits {}
foreach mterm [[[ord::get_db] findMaster fakeram_256x64] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    regexp {^(\w+)(?:\[(\d+)\])?$} [$mterm getName] -> bus bit
    dict set directions $bus [$mterm getIoType]
    dict lappend bits $bus [expr {$bit eq "" ? -1 : $bit}]
}
set buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
set inputs 0
set outputs 0
set body {}
set connections {}
dict for {bus direction} $directions {
    set nets {}
    foreach bit [lsort -integer -decreasing [dict get $bits $bus]] {
        set net [expr {$bit < 0 ? "${bus}_n" : "${bus}_n$bit"}]
        lappend body "  wire $net;"
        if {$direction eq "INPUT"} {
            lappend body "  $buffer b_$net (.A(in\[$inputs\]), .Y($net));"
            incr inputs
        } else {
            lappend body "  $buffer b_$net (.A($net), .Y(out\[$outputs\]));"
            incr outputs
        }
        lappend nets $net
    }
    lappend connections ".$bus\(\{[join $nets {, }]\}\)"
}
set netlist [open $work/trial.v w]
puts $netlist "module trial (input \[[expr {$inputs - 1}]:0\] in, output \[[expr {$outputs - 1}]:0\] out);"
puts $netlist [join $body "\n"]
puts $netlist "  fakeram_256x64 u_ram ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $work/trial.v
link_design trial

# FLOORPLAN
# A slice of the strip with the SRAM flush with the top row, in the
# orientation under trial, and rows for its buffers below and beside it. The
# pins are put on M4 tracks, and turned, on M5 tracks as well.
set orient $::env(SCE_TRIAL_ORIENT)
set master [[ord::get_db] findMaster fakeram_256x64]
set turned [expr {$orient in {R90 R270 MXR90 MYR90}}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ram_height [expr {double($turned ? [$master getWidth] : [$master getHeight]) / $dbu}]
set die_height [expr {0.27 * ceil(($ram_height + 10.8) / 0.27) + 0.54}]
initialize_floorplan -die_area [list 0 0 60 $die_height] -core_area [list 0 0.27 60 [expr {$die_height - 0.27}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set block [ord::get_db_block]
set ram [$block findInst u_ram]
set pin_box [[$master findMTerm {rd_out[0]}] getBBox]
set pin_centre [expr {[$master getHeight] - [$pin_box yMin] - [$pin_box dy] / 2}]
set pitch [expr {round(0.048 * $dbu)}]
set x [expr {round(9.0 * $dbu)}]
if {$turned} { set x [expr {$x + (round(0.012 * $dbu) - ($x + $pin_centre) % $pitch + $pitch) % $pitch}] }
set y [expr {([[$block getCoreArea] yMax] - round($ram_height * $dbu)) / $pitch * $pitch}]
$ram setOrient $orient
$ram setLocation $x $y
$ram setPlacementStatus LOCKED
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 0.54 -halo_width_y 0.54

# The grid of the top where it meets the SRAM: rails, M5 and M6 straps
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Upright, the SRAM's M4 supply stripes run east-west under the M5 straps;
# turned, north-south under the M6 straps.
define_pdn_grid -name ebuf -macro -cells fakeram_256x64 -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid ebuf -layers [expr {$turned ? {M4 M6} : {M4 M5}}]
pdngen

# PLACE
# The ports stay off the north edge so that their nets do not cross the SRAM
# and crowd its supply straps, which is not what the trial measures.
place_pins -hor_layers M4 -ver_layers M5 -exclude top:*
global_placement -density 0.5
detailed_placement
check_placement
set_routing_layers -signal M2-M7
write_db $work/placed_$orient.odb
