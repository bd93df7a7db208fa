lassign $argv source target
set input [open $source r]
set output [open $target w]

# COPY
# The kit's internal_power groups and leakage for the fakeram macros are
# placeholders. They are left out, and the macro power comes from the
# specification's estimates instead.
set depth 0
set skipping 0
set removed 0
while {[gets $input line] >= 0} {
    if {!$skipping && [regexp {^\s*internal_power\s*\(} $line]} {
        set skipping 1
        set depth 0
        incr removed
    }
    if {$skipping} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth <= 0 && [string first "\}" $line] >= 0} { set skipping 0 }
        continue
    }
    if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
        incr removed
        continue
    }
    puts $output $line
}
close $input
close $output

if {$removed == 0} {
    puts stderr "no power data found in $source"
    exit 1
}
puts "$target: removed $removed power groups"
