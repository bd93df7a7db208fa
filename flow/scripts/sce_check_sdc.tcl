source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SCE_CHECK_DB)

# CONSTRAINTS
# Every object that the constraints name must exist, so any warning while
# they are read stops the flow.
set mode $::env(SCE_CHECK_MODE)
set sdc [dict get [list func $::env(SCE_SDC) shift $::env(SCE_SHIFT_SDC)] $mode]
tee -quiet -variable messages [list read_sdc $sdc]
set warnings [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $messages]
if {[llength $warnings]} {
    puts [join $warnings "\n"]
    utl::error FLW 811 "$mode: [llength $warnings] warnings while reading [file tail $sdc]"
}
utl::info FLW 812 "$mode: [file tail $sdc] read without warnings"
if {[info exists ::env(SCE_CHECK_MATCH_ONLY)]} { exit }

# ENDPOINTS
# An endpoint counts as constrained when a clock times it or a set_max_delay
# bounds it: OpenSTA lists the second kind, the synchronisers of the
# asynchronous ports, among its unconstrained endpoints.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
tee -quiet -variable report [list check_setup -verbose -unconstrained_endpoints]
set unconstrained {}
foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set ends [expr {$pin eq "" ? {} : [find_timing_paths -to $pin -path_delay max]}]
    if {[llength $ends] && [[lindex $ends 0] is_path_delay] && ![[lindex $ends 0] is_unconstrained]} continue
    lappend unconstrained $name
}
if {[llength $unconstrained]} {
    puts [join $unconstrained "\n"]
    utl::error FLW 813 "$mode: [llength $unconstrained] unconstrained endpoints on $::env(SCE_CHECK_DB)"
}

tee -quiet -variable report [list check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]
if {[string trim $report] ne ""} {
    puts $report
    utl::error FLW 814 "$mode: check_setup is not clean on $::env(SCE_CHECK_DB)"
}
utl::info FLW 815 "$mode: every endpoint constrained, check_setup clean on $::env(SCE_CHECK_DB)"
