# Every supply pin of every instance, macros and partitions included, must be
# on the net of its kind.
set open {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $open]} {
    utl::error FLW 851 "[llength $open] supply pins are not on a supply net: [lrange $open 0 9]"
}
