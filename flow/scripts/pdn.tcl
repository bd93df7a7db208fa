# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under every row, M5 straps down the die and M6 straps across
# it. The M6 straps are the block's supply pins, where the top lands its M7.
# Most of the drop is in the rails and the via stacks from M2 to M5, so the M5
# pitch sets it: 1.08 um halves the estimate at 2.16 um for about 1% more wire
# at global routing. Signals hardly use M6, so its straps are dense too.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANK GRID
# The bank supplies are M4 bars across the whole macro, joined to the M5 straps
# that pass over it. The grid has no halo: the rows already stop short of the
# banks, and a halo drops the vias of the first rail beside a bank, which then
# hangs from its far end (17 mV of drop at the estimate).
define_pdn_grid -name banks -macro -cells fakeram7_128x64 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M4 M5}
