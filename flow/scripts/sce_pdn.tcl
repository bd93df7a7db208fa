# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps where the top has rows, M7 straps across the whole
# die that land on the partitions' M6 pins, and an M8/M9 mesh fed from the
# bumps. M9 carries the supply pins. M8 and M9 carry no signals, so their
# straps are as wide as the kit allows (2 um), 1 um apart as wide metal must be.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's deck wants V6 cuts 45 nm apart and V8 arrays on a coarser pitch
# than pdngen draws by default.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their M6 straps are their supply pins; the top's M7 straps land on them.
define_pdn_grid -name partition -macro -cells sce_part -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ELASTIC-BUFFER SRAMS
# Their M4 supply stripes run east-west under the top's M5 straps.
define_pdn_grid -name ebuf -macro -cells fakeram_256x64 -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid ebuf -layers {M4 M5}
