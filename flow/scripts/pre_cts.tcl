# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and
# up, and M5 has 19, so the tree is sized against M5.
set_wire_rc -clock -layer M5

# BANK CLOCK PINS
# The tree builder would give the banks a macro tree of their own, which
# arrives well apart from the registers. Their clock pins are taken off here
# and hung on leaves of the register tree once it is built.
set ::sce_bank_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::sce_bank_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
utl::info FLW 960 "[expr {[llength $::sce_bank_clocks] / 2}] bank clock pins taken off the tree"
