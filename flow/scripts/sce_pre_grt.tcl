# SRAM PINS SET ASIDE FROM PIN ACCESS
# The flow runs the router's pin access before global routing, and it finds
# no access point on a turned SRAM pin (DRT-0073). Pin access therefore runs
# with those pins off their nets, as in the access hook, which gives them
# points of their own after global routing.
rename pin_access sce_pin_access
proc pin_access {args} {
    set saved {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
        if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
            lappend saved $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
    sce_pin_access {*}$args
    foreach {iterm net} $saved {
        $iterm connect $net
    }
    utl::info FLW 949 "pin access with [expr {[llength $saved] / 2}] turned SRAM pins set aside"
}
