# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 and up,
# and M5 has 19, so the tree is sized against M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the SRAMs, the partitions and the clock gates on
# one macro tree, and delay the register tree to meet the partitions'
# insertion delay. The gated registers then sat 350 ps ahead of the ungated
# ones. All macro clock pins are taken off here, so the builder balances only
# the top's own registers and gates. After the tree the SRAMs go on register
# leaves, and the partitions get a trunk of their own.
set ::sce_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x64 sce_part}} continue
    foreach pin_name [expr {$master eq "sce_part" ? {core_clk fab_clk} : {clk}}] {
        set pin [$inst findITerm $pin_name]
        lappend ::sce_macro_clocks [$inst getName] $pin_name [[$pin getNet] getName]
        $pin disconnect
    }
}
if {[llength $::sce_macro_clocks] != 36} {
    utl::error FLW 930 "expected 12 macro clock pins (4 SRAMs, 4 partitions), found [expr {[llength $::sce_macro_clocks] / 3}]"
}
utl::info FLW 931 "[expr {[llength $::sce_macro_clocks] / 3}] macro clock pins taken off the tree"
