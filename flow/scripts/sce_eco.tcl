set script_file [file normalize [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCE_SCRIPTS)/sce_cts_checks.tcl
namespace eval sce_eco {}

# The first round repairs the routed database, the second the first round's.
set round $::env(SCE_ECO_ROUND)
switch $round {
    1 { set input 5_route; set routed_spef 5_4_eco_routed.spef; set stem 5_4_eco }
    2 { set input 5_4_eco; set routed_spef 5_4_eco.spef; set stem 5_5_eco }
    default { utl::error FLW 980 "SCE_ECO_ROUND is $round, not 1 or 2" }
}
set repairing [info exists ::env(SCE_ECO_REPAIR)]
set swapping [info exists ::env(SCE_ECO_SWAP)]
if {$swapping} {
    set input $stem
} elseif {$repairing} {
    set input ${stem}_unrepaired
}
load_design $input.odb 5_route.sdc
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/$stem.rpt
set lines {}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(SCE_SDC)
set_propagated_clock [all_clocks]
sce_cts::constraints

proc sce_eco::figures {when} {
    set lines {}
    foreach corner $::env(CORNERS) {
        lappend lines [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $when $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
    lappend lines [format "%s: %d slew, %d capacitance violations" $when \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts [join $lines "\n"]
    return $lines
}

# End of a round, and of its route repair session
proc sce_eco::finish {stem report lines mode} {
    filler_placement $::env(FILL_CELLS)
    if {[catch {check_placement -verbose} message]} { utl::error FLW 996 "placement is not legal: $message" }
    global_connect
    write_db $::env(RESULTS_DIR)/$stem.odb

    # Only now, with the database written, may this session extract.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$stem.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
    }
    lappend lines {*}[sce_eco::figures "after the ECO"]

    set summary [open $report $mode]
    puts $summary [join $lines "\n"]
    close $summary
    report_check_types -max_slew -max_capacitance -violators >> $report
    report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} \
        -format full_clock >> $report
    report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -format full_clock >> $report

    # The second round's setup margin covers the nets that it reroutes, but
    # not always the nets around them. A setup miss on the extracted wires is
    # mended by Vt swaps alone, in a session that does not extract.
    if {$::round == 2 && [sta::worst_slack -max] < $::swap_margin} {
        exec env -u SCE_ECO_REPAIR SCE_ECO_SWAP=1 $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $::script_file \
            >@ stdout 2>@ stderr
    }
}

# VT SWAP SESSION
# On the extracted wires of the second round on the top with the cfg_clk
# register port, setup read -1.4 ps at SS on the four-way add into
# u_correct.sum_i, where the round's estimate had read +5.7 ps, with every
# logic cell of the path already SLVT. A cell on such a path goes to the
# SLVT twin of its footprint, which changes no place, pin or wire, so the
# round's extracted wires still hold. The cell with the longest delay on the
# worst path goes first, scan flip-flops included. Cells that drive a clock
# net stay, because the tree is balanced as built. A swap that costs hold at
# any corner, or gains no setup, is undone.
set swap_margin 2.0
if {$swapping} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
    }
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
    set db [ord::get_db]
    set hold_floor [sta::worst_slack -min]
    set tried [dict create]
    set swaps {}
    set undone 0
    while {[sta::worst_slack -max] < $swap_margin} {
        set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
        set slack [get_property $path slack]
        set endpoint [get_property $path endpoint]
        set candidate ""
        set longest -1.0
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
            set previous $arrival
            if {[get_property $pin direction] ne "output"} continue
            if {[catch {[sta::sta_to_db_pin $pin] getInst} inst] || [dict exists $tried [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {[regexp {^(ICG|TAP|FILL|DECAP)} $master] || ![regexp {_(L|R)$} $master]} continue
            set twin [$db findMaster [regsub {_(L|R)$} $master _SL]]
            if {$twin eq "NULL"} continue
            set clock_driver 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
                    set clock_driver 1
                }
            }
            if {!$clock_driver && $delay > $longest} {
                set longest $delay
                set candidate [list $inst $master $twin]
            }
        }
        if {$candidate eq ""} {
            utl::warn FLW 963 [format "no cell left to swap on the path to %s at %.1f ps" [get_full_name $endpoint] $slack]
            break
        }
        lassign $candidate inst master twin
        dict set tried [$inst getName] 1
        $inst swapMaster $twin
        if {[sta::worst_slack -min] < $hold_floor || [get_property $endpoint slack_max] <= $slack} {
            $inst swapMaster [$db findMaster $master]
            incr undone
            continue
        }
        lappend swaps "[$inst getName] $master"
    }
    set lines [list "Vt swaps: [llength $swaps] cells to SLVT on the worst setup paths, $undone swaps undone"]
    utl::info FLW 962 [lindex $lines end]
    write_db $::env(RESULTS_DIR)/$stem.odb
    lappend lines {*}[sce_eco::figures "after the Vt swaps"] {*}$swaps
    set summary [open $report a]
    puts $summary [join $lines "\n"]
    close $summary
    report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} \
        -format full_clock >> $report
    report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -format full_clock >> $report
    exit
}

# ROUTE REPAIR SESSION
# The router keeps its design between calls in one session, so a blockage
# made after its first call is not seen, and each reroute starts where the
# previous one stalled. Violations that a round's routing leaves are
# therefore repaired in a session of its own, which the round starts on the
# database that it wrote with them. The nets with a pin within 1 um of each
# violation lose their wires and are routed again, and where a violation
# lies against a supply net its gap is blocked on its layer meanwhile. In
# the second round on the top with the cfg_clk register port, the partial
# reroute and then a full one each stalled on one M6 spacing fault between
# bus input fsbus_in_data[45] and VSS. That pin lies 63 nm below an M6 VSS
# strap, so its wire must drop to M5 west of the M5 VSS strap there, and a
# long hold net of the round runs on both M5 tracks there. The router kept
# an M6 stub past the pin's end to an M7 via beside the strap.
if {$repairing} {
    set tech [$block getTech]
    set units [$block getDbUnitsPerMicron]
    set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
    set input [open $drc_report r]
    set text [read $input]
    close $input
    set boxes {}
    set blockages {}
    set pattern {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    foreach {- sources x0 y0 x1 y1 layer_name} [regexp -all -inline $pattern $text] {
        set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
        lappend boxes [lmap value $box delta {-1.0 -1.0 1.0 1.0} {expr {$value + round($delta * $units)}}]
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net isSpecial]} {
                lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box]
                break
            }
        }
    }
    if {[llength $boxes] == 0} { utl::error FLW 964 "no violation read from $drc_report" }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
        set area [$net getTermBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$area xMin] <= $x1 && [$area xMax] >= $x0 && [$area yMin] <= $y1 && [$area yMax] >= $y0} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
                break
            }
        }
    }
    set lines [list "route repair: $rerouted nets with a pin within 1 um of [llength $boxes] violations routed again, [llength $blockages] gaps to a supply blocked"]
    utl::info FLW 965 [lindex $lines end]
    detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    if {[drt::detailed_route_num_drvs] > 0} {
        utl::error FLW 994 "[drt::detailed_route_num_drvs] routing violations left after the route repair, see ${stem}_drc.rpt"
    }
    if {![design_is_routed -verbose]} { utl::error FLW 995 "nets left unrouted" }
    sce_eco::finish $stem $report $lines a
    exit
}

# Master, place and connections of every instance, to find what repair changed
proc sce_eco::layout_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $state
}

# PARASITICS OF THE ROUTED DATABASE
# Extraction rewrites the wires of the database that it runs on, so the
# routed database is extracted in a session of its own (eco_rcx.tcl).
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$routed_spef
}
lappend lines {*}[sce_eco::figures "routed"]
report_check_types -max_slew -max_capacitance -violators

# INCREMENTAL SETUP
# Every net that repair leaves alone keeps its extracted parasitics. On the
# routed top, repair_design stopped twice with RSZ-0074 while it built a net's
# buffer tree from the net's global route, once after every net had been routed
# globally again in the session. Repair therefore estimates the nets that it
# changes from placement, and the incremental global route only gives them
# their guides.
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
if {![grt::have_routes]} { utl::error FLW 990 "the routed database holds no route guides" }
global_route -start_incremental
est::set_parasitics_src placement
set before [sce_eco::layout_state]

# CLOCK PINS
# A register far from its leaf buffer can exceed sign-off's 60 ps of clock
# slew at the typical corner. On the routed top the slew of a leaf wire read
# only 5% less there than at the slow corner (60.2 against 63.4 ps at
# u_live.product_i[5]), so every register clock pin over 60 ps at the slow
# corner gets a tree buffer of its own beside it. SRAM clock pins are left
# alone, since a later SRAM clock would cost hold at every SRAM input.
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set buffer_prefix [expr {$round == 1 ? "sce_eco" : "sce_eco2"}]
set buffered 0
proc sce_eco::own_clock_buffer {pin why} {
    upvar block block clock_buffer clock_buffer buffer_prefix prefix buffered index
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set net [odb::dbNet_create $block ${prefix}_clock_leaf$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $clock_buffer ${prefix}_clock_leaf${index}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    utl::info FLW 997 "clock pin [get_full_name $pin] ($why) gets [$buffer getName]"
    incr index
}

set far_pins {}
foreach pin [all_registers -clock_pins] {
    if {![string match {SDF*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set slew [get_property $pin slew_max_rise]
    if {$slew > 60.0} { lappend far_pins $pin $slew }
}
foreach {pin slew} $far_pins {
    sce_eco::own_clock_buffer $pin [format "%.1f ps of slew" $slew]
}

# SETUP AGAINST CLOCK SKEW
# On the top rebuilt with the repaired register port, a leaf of the top's
# tree stood about 180 um from its parent behind three repeaters, so four
# u_coord registers on it were clocked 64 ps after their neighbours on other
# leaves and 57 ps after the u_weights registers that capture from them, and
# repair left those paths at -8.5 ps. Where a setup miss at the slow corner
# is launched over 40 ps after it is captured, and the launch register's own
# inputs have the setup slack to spare, that register moves to the leaf of a
# register within 20 um on the same tree that is clocked early enough to
# clear the miss. Where the capture comes over 60 ps before the launch and
# every output of the capture register has over 40 ps of setup slack, the
# failing capture registers of one leaf share a new tree buffer on it, which
# clocks them about 20 ps later. Hold repair follows. The misses are read
# before any clock buffer is swapped, and their pins are taken off the paths
# before the timer is asked anything else, since a path kept past a timing
# update crashes it.
proc sce_eco::sta_pin {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    foreach form [list $name [string map {[ \\[ ] \\]} $name] [string map {\\ {}} $name]] {
        set pin [get_pins -quiet $form]
        if {[llength $pin] == 1} { return $pin }
    }
    utl::error FLW 974 "pin $name not found"
}

proc sce_eco::leaf_tree {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [[$driver getInst] getName] -> tree]} { return "" }
    return $tree
}

set misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 4 -unique_paths_to_endpoint -slack_max 0.0] {
    lappend misses [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]
}
set skew_pins {}
set moved [dict create]
foreach {start end slack} $misses {
    if {[$start is_top_level_port] || [$end is_top_level_port]} continue
    set launch_cell [get_cells -of_objects $start]
    set capture_cell [get_cells -of_objects $end]
    if {![string match {SDF*} [get_property $capture_cell ref_name]]} continue
    set launch_clock [get_pins -quiet -of_objects $launch_cell -filter "name == CLK"]
    set capture_clock [get_pins -quiet -of_objects $capture_cell -filter "name == CLK"]
    if {[llength $launch_clock] != 1 || [llength $capture_clock] != 1} continue
    set launch_time [get_property $launch_clock arrival_max_rise]
    set skew [expr {$launch_time - [get_property $capture_clock arrival_max_rise]}]

    # Late launch
    if {$skew > 40.0 && [string match {SDF*} [get_property $launch_cell ref_name]] && ![dict exists $moved [get_full_name $launch_cell]]} {
        set input_slack 1e9
        foreach input [get_pins -of_objects $launch_cell -filter "direction == input"] {
            if {[get_property $input name] eq "CLK"} continue
            set input_slack [expr {min($input_slack, [get_property $input slack_max])}]
        }
        set iterm [sta::sta_to_db_pin $launch_clock]
        set tree [sce_eco::leaf_tree $iterm]
        lassign [$iterm getAvgXY] found x y
        set reach [ord::microns_to_dbu 20.0]
        set best ""
        set best_shift 1e9
        if {$tree ne ""} {
            foreach inst [$block getInsts] {
                if {![string match {SDF*} [[$inst getMaster] getName]]} continue
                lassign [$inst getLocation] other_x other_y
                if {abs($other_x - $x) > $reach || abs($other_y - $y) > $reach} continue
                set other [$inst findITerm CLK]
                if {$other eq "NULL" || [$other getNet] eq "NULL" || [$other getNet] eq [$iterm getNet]} continue
                if {[sce_eco::leaf_tree $other] ne $tree} continue
                set shift [expr {$launch_time - [get_property [sce_eco::sta_pin $other] arrival_max_rise]}]
                if {$shift < 3.0 - $slack || $shift > $input_slack - 15.0 || $shift >= $best_shift} continue
                set best [$other getNet]
                set best_shift $shift
            }
        }
        if {$best ne ""} {
            $iterm disconnect
            $iterm connect $best
            dict set moved [get_full_name $launch_cell] 1
            utl::info FLW 969 [format "%s (setup slack %.1f ps at %s) moves to %s, %.1f ps earlier" \
                [get_full_name $launch_cell] $slack [get_full_name $end] [$best getName] $best_shift]
            continue
        }
    }

    # Early capture
    if {$skew <= 60.0} continue
    set spare 1
    foreach output [get_pins -of_objects $capture_cell -filter "direction == output"] {
        if {[get_property $output slack_max] < 40.0} { set spare 0 }
    }
    if {!$spare} continue
    utl::info FLW 973 [format "%s: setup slack %.1f ps, captured %.1f ps before launch" [get_full_name $end] $slack $skew]
    lappend skew_pins [get_full_name $capture_clock]
}

# PORT REGISTER SKEW
# The tree builder does not balance gated branches against the ungated ones.
# On the routed top the first flip-flop of scan chain 22, in an entry of the
# correction queue, was clocked 52 ps after the mean of the core_clk port
# registers, against sign-off's 45.5 ps. Where a core_clk register on a port
# path, scan ports included, lies over 35 ps after that mean, the buffers and
# the clock gate of its branch are swapped to their SLVT twins, which keep
# their footprint and wires.
set stream_inputs [get_ports {live_tvalid live_tdata[*] live_tlast live_tuser replay_tvalid replay_tdata[*] replay_tlast replay_tuser out_tready scan_in[*]}]
set stream_outputs [get_ports {live_tready replay_tready out_tvalid out_tdata[*] out_tlast out_tuser scan_out[*]}]
set core_registers [dict create]
foreach cell [all_registers -cells -clock core_clk] {
    dict set core_registers [get_full_name $cell] 1
}
set port_names {}
foreach path [find_timing_paths -from $stream_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_names [get_full_name [get_cells -of_objects [$path pin]]]
}
foreach port $stream_outputs {
    set driver [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    for {set level 0} {$level < 6} {incr level} {
        set output [$driver getFirstOutput]
        if {$output eq "NULL"} break
        set inst [$output getInst]
        if {[string match {SDF*} [[$inst getMaster] getName]]} { lappend port_names [$inst getName]; break }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
        set driver [[$inst findITerm A] getNet]
    }
}
set port_pins {}
foreach name [lsort -unique $port_names] {
    set cell {}
    foreach form [list $name [string map {[ \\[ ] \\]} $name] [string map {\\ {}} $name]] {
        set cell [get_cells -quiet $form]
        if {[llength $cell] == 1} break
    }
    if {[llength $cell] != 1} { utl::error FLW 989 "port register $name not found" }
    if {![string match {SDF*} [get_property $cell ref_name]]} continue
    if {![dict exists $core_registers [get_full_name $cell]]} continue
    lappend port_pins [get_pins -of_objects $cell -filter "name == CLK"]
}
set mean 0.0
foreach pin $port_pins { set mean [expr {$mean + [get_property $pin arrival_max_rise]}] }
set mean [expr {$mean / max(1, [llength $port_pins])}]
utl::info FLW 998 [format "%d core_clk port registers, mean clock arrival %.1f ps" [llength $port_pins] $mean]
set swapped [dict create]
foreach pin $port_pins {
    if {[get_property $pin arrival_max_rise] <= $mean + 35.0} continue
    set iterm [sta::sta_to_db_pin $pin]
    for {set level 0} {$level < 4} {incr level} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|ICG)} $master]} break
        set twin [[ord::get_db] findMaster [regsub {_(L|R)$} $master _SL]]
        if {$twin ne "NULL" && [$twin getName] ne $master && ![dict exists $swapped [$inst getName]]} {
            $inst swapMaster $twin
            dict set swapped [$inst getName] $master
        }
        if {[string match ICG* $master]} break
        set iterm [$inst findITerm A]
    }
}
dict for {name master} $swapped {
    utl::info FLW 999 "$name swapped from $master to its SLVT twin"
}

# PORT REGISTERS AS SIGN-OFF READS THEM
# Sign-off holds the core_clk registers on port paths, in func mode, to 5%
# of the period from the mean clock arrival of all the clock's registers,
# each taken midway between its early and late arrival. On the top with the
# cfg_clk register port it found 17 of 141 over by up to 1.6 ps: the replay
# port's data registers early, and u_replay's sample_valid and ready_q late
# behind three repair buffers on their leaf's clock net. The mean above is
# taken over this script's own set of port registers, with the scan ports'
# ones, at the late arrival, so the second round reads both the reference and
# each register's latency by the constraints' own helper at the slow corner.
# Registers on one leaf net that lie over 35 ps early share a new tree buffer
# on that net. Those over 35 ps late share one fed from the nearest net up
# the tree whose latency is at least 10 ps under the mean, and the buffer
# stands beside that net's driver. Fed from their leaf buffer's input and
# placed at the registers, sample_valid and ready_q came out 1.5 ps later
# still, because the new buffer's long input wire loaded the trunk, and one
# level higher the same wire delayed the trunk's other leaves, so that an
# elastic-buffer SRAM on one of them lost 6 ps of hold.
# The first round reroutes the clock nets as well, so this is done in the
# second only.

proc sce_eco::regroup_clock_pins {pins why ceiling} {
    upvar block block clock_buffer clock_buffer buffer_prefix prefix buffered index
    set groups [dict create]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    dict for {leaf_name iterms} $groups {
        set leaf [$block findNet $leaf_name]
        set feed $leaf
        for {set level 0} {$ceiling ne "" && $level < 8} {incr level} {
            set driver [$feed getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set input [[$driver getInst] findITerm A]
            set feed [$input getNet]
            set times [::clock_arrival::at_vertex [lindex [[sce_eco::sta_pin $input] vertices] 0] rise]
            set latency [sta::time_sta_ui [dict get $times core_clk slow]]
            if {$latency <= $ceiling} break
        }
        if {$feed eq $leaf && $ceiling ne ""} {
            utl::warn FLW 977 "$leaf_name has no tree buffer to skip"
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $iterms]}]
        set y [expr {$sum_y / [llength $iterms]}]
        if {$feed ne $leaf} {
            lassign [[$feed getFirstOutput] getAvgXY] found x y
        }
        set net [odb::dbNet_create $block ${prefix}_clock_leaf$index]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block $clock_buffer ${prefix}_clock_leaf${index}_buffer]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        utl::info FLW 976 "[llength $iterms] registers on $leaf_name ($why) get [$buffer getName] on [$feed getName]"
        incr index
    }
}

if {$round == 2} {
    set func_inputs [get_ports {live_tvalid live_tdata[*] live_tlast live_tuser replay_tvalid replay_tdata[*] replay_tlast replay_tuser out_tready}]
    set func_outputs [get_ports {live_tready replay_tready out_tvalid out_tdata[*] out_tlast out_tuser}]
    set func_registers [dict create]
    set input_registers {}
    foreach path [find_timing_paths -from $func_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set func_registers [get_full_name [get_cells -of_objects [$path pin]]] 1
        lappend input_registers [get_cells -of_objects [$path pin]]
    }
    foreach path [find_timing_paths -to $func_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        if {[$start is_top_level_port]} continue
        dict set func_registers [get_full_name [get_cells -of_objects $start]] 1
    }
    lassign [::clock_arrival::measure core_clk] clock_name latencies means
    set reference [sta::time_sta_ui [dict get $means slow]]
    set early {}
    set late {}
    set counted 0
    dict for {pin corners} $latencies {
        set cell [get_cells -of_objects $pin]
        if {![dict exists $func_registers [get_full_name $cell]]} continue
        if {![string match {SDF*} [get_property $cell ref_name]]} continue
        set latency [sta::time_sta_ui [dict get $corners slow]]
        incr counted
        if {$latency < $reference - 35.0} { lappend early $pin }
        if {$latency > $reference + 35.0} { lappend late $pin }
    }
    utl::info FLW 975 [format "%d core_clk registers on stream port paths against a mean clock arrival of %.1f ps at the slow corner: %d early, %d late" \
        $counted $reference [llength $early] [llength $late]]
    sce_eco::regroup_clock_pins $early "over 35 ps early" ""
    sce_eco::regroup_clock_pins $late "over 35 ps late" [expr {$reference - 10.0}]
}

set skew_clock_pins {}
foreach name [lsort -unique $skew_pins] {
    foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
        set pin [get_pins -quiet $form]
        if {[llength $pin] == 1} break
    }
    if {[llength $pin] != 1} { utl::error FLW 971 "clock pin $name not found" }
    lappend skew_clock_pins $pin
}
sce_eco::regroup_clock_pins $skew_clock_pins "captured over 60 ps before launch" ""

# BUS INPUT HOLD
# u_part0 captures the bus inputs at its fab_clk pin. On the top rebuilt with
# the repaired register port the trunk from the root to the west pair was
# routed on other layers, the pin came 6.6 ps later at the fast corner, and
# the hold repair of the 272 bus inputs doubled. Its buffers overflowed the
# 3 um west margin in global routing. In the first round the buffers of the
# fab_clk trunk are swapped to their SLVT twins, which keep their footprint
# and wires, so that the four partition pins come earlier together.
if {$round == 1} {
    foreach inst [$block getInsts] {
        if {![string match fab_clk_part_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        set twin [[ord::get_db] findMaster [regsub {_(L|R)$} $master _SL]]
        if {$twin eq "NULL" || [$twin getName] eq $master} continue
        $inst swapMaster $twin
        utl::info FLW 972 "[$inst getName] swapped from $master to its SLVT twin"
    }
}

# CLOCK TREE HELD
# The trunks, the delayed root and the leaves stay as built, since the
# partitions' insertion delay was balanced against them.
set held {}
foreach net [sta::find_all_clk_nets] {
    lappend held $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        lappend held [$driver getInst]
    }
}
foreach object $held {
    $object setDoNotTouch 1
}
utl::info FLW 991 "[llength $held] clock nets and buffers held"

# ROUTED SLEW
# The estimate from placement misses the resistance of the kit's lower
# metals on a routed net. After the first round on the top with the cfg_clk
# register port, the scan enable net of 69 flip-flops in the correction queue
# read 120 ps of slew at its far loads on the estimate and 333 ps on the
# extracted wires, against the limit of 320 ps, so repair_design, which judges
# the estimate, found 6 of the 24 misses. The second round therefore
# rebuffers here every signal net with a standard-cell load within 5% of that
# limit on the extracted wires. A driver whose own slew is over half the limit
# gets a buffer beside it, and a net with more than 16 loads is cut into
# groups of 16 along its longer side, each behind a buffer at its centre.
# Every standard-cell input in the kit's slow Liberty has the 320 ps limit.
if {$round == 2} {
    set slew_nets [dict create]
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= 0.95 * 320.0} continue
        if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        dict set slew_nets [$net getName] [get_nets -of_objects $pin]
        utl::info FLW 986 [format "%s reads %.1f ps of slew on the extracted wires" [get_full_name $pin] $slew]
    }
    set slew_buffer [lindex [get_lib_cells BUFx6f_ASAP7_75t_R] 0]
    set slew_index 0
    dict for {name net} $slew_nets {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set loads {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend loads [list $pin $x $y]
        }
        set box [[$block findNet $name] getTermBBox]
        set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
        set loads [lsort -integer -index $axis $loads]
        set driver_slew [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]
        if {$driver_slew > 0.5 * 320.0} {
            lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
            insert_buffer -buffer_cell $slew_buffer -net $net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name sce_eco2_slew${slew_index}_buffer -net_name sce_eco2_slew$slew_index
            utl::info FLW 985 [format "%s, driven by %s at %.1f ps, gets a buffer beside its driver" $name [get_full_name $driver] $driver_slew]
            incr slew_index
        }
        if {[llength $loads] <= 16} continue
        set groups [expr {([llength $loads] + 15) / 16}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load pin x y
                lappend pins $pin
                incr sum_x $x
                incr sum_y $y
            }
            set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
            set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
            insert_buffer -buffer_cell $slew_buffer -load_pins $pins -location [list $x $y] \
                -buffer_name sce_eco2_slew${slew_index}_buffer -net_name sce_eco2_slew$slew_index
            utl::info FLW 984 [format "%d loads of %s get a buffer at (%.1f, %.1f)" [llength $group] $name $x $y]
            incr slew_index
        }
    }
}

# REPAIR
# Slew first, then setup at the slow corner and hold at the fast one. The
# margins cover the step from global-route estimates on the changed nets to
# their extracted wires. On the second routed top, hold read 3.8 ps better
# here than at sign-off, so a 2 ps margin left -2.6 ps; 6 ps covers that step.
#
# At the write data inputs of elastic-buffer SRAM g_ram[0], the estimates
# read hold 14.3 ps better than the extracted wires after the first round on
# the top rebuilt at the frozen outline, and 14.5 ps better after a trial of
# the second round on it. While repair runs, the clock pins of these SRAMs
# carry 16 ps of hold uncertainty on top of the constraints' 8 ps. An
# uncertainty on a pin replaces the clock's, so its setup part is given too.
set ebuf_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
if {[llength $ebuf_clock_pins] != 4} { utl::error FLW 981 "[llength $ebuf_clock_pins] elastic-buffer SRAM clock pins, not 4" }
# In the second round most of these inputs keep their extracted wires. On the
# top with the cfg_clk register port they all read at least 7.1 ps of hold
# slack there, yet the added uncertainty gave 48 of them hold buffers, which
# crowded g_ram[0]'s pins. The second round therefore adds it only at an SRAM
# with an input under the hold margin.
if {$round == 2} {
    set close_pins {}
    foreach clock_pin $ebuf_clock_pins {
        set inputs [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"]
        set worst [tcl::mathfunc::min {*}[lmap pin $inputs { get_property $pin slack_min }]]
        utl::info FLW 983 [format "%s: worst input hold slack %.1f ps" [get_full_name [get_cells -of_objects $clock_pin]] $worst]
        if {$worst < 6.0} { lappend close_pins $clock_pin }
    }
    set ebuf_clock_pins $close_pins
}
if {[llength $ebuf_clock_pins] > 0} {
    set_clock_uncertainty -setup 27.3 $ebuf_clock_pins
    set_clock_uncertainty -hold 24.0 $ebuf_clock_pins
}

# Sign-off times the stream inputs from the register nearest the mean clock
# arrival at its one corner, and this session from the one nearest it at both
# corners. On the top with the cfg_clk register port sign-off read hold at
# the replay port's regrouped data registers 5.7 ps worse than this round had
# left it (-0.7 ps at FF, replay_tlast to u_replay.sample_data[33]), so in the
# second round the registers that the stream inputs reach carry 6 ps more
# hold uncertainty while repair runs.
set input_clock_pins {}
if {$round == 2} {
    set input_clock_pins [get_pins -of_objects [lsort -unique $input_registers] -filter "name == CLK"]
    set_clock_uncertainty -setup 27.3 $input_clock_pins
    set_clock_uncertainty -hold 14.0 $input_clock_pins
}
repair_design -slew_margin 5 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 6 -verbose
if {[llength $ebuf_clock_pins] > 0} {
    unset_clock_uncertainty -setup -hold $ebuf_clock_pins
}
if {[llength $input_clock_pins] > 0} {
    unset_clock_uncertainty -setup -hold $input_clock_pins
}
lappend lines {*}[sce_eco::figures "repaired, estimated"]
foreach object $held {
    $object setDoNotTouch 0
}

# LEGALIZATION
# Only new and resized cells may move. Cells swapped to another Vt stay.
set repaired [sce_eco::layout_state]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set old_master [regsub {_(L|R|SL)$} [lindex [dict get $before $name] 0] {}]
    if {$old_master ne [regsub {_(L|R|SL)$} [lindex [dict get $repaired $name] 0] {}]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} { utl::error FLW 992 "placement is not legal: $message" }

# CHANGED NETS
# The nets on new, resized, moved or reconnected instances, and those left on
# removed ones. A swap to another Vt of the same cell keeps its place and pins.
set after [sce_eco::layout_state]
set added 0
set resized 0
set reconnected 0
set swapped_vt 0
set touched [dict create]
dict for {name state} $after {
    if {[dict exists $before $name]} {
        set old [dict get $before $name]
        if {$old eq $state} continue
        if {[regsub {_(L|R|SL)$} [lindex $old 0] {}] eq [regsub {_(L|R|SL)$} [lindex $state 0] {}] && [lrange $old 1 end] eq [lrange $state 1 end]} {
            incr swapped_vt
            continue
        }
        if {[lindex $old 0] ne [lindex $state 0]} { incr resized } else { incr reconnected }
        foreach {pin net} [lindex $old 3] { dict set touched $net 1 }
    } else {
        incr added
    }
    foreach {pin net} [lindex $state 3] { dict set touched $net 1 }
}
set removed 0
dict for {name state} $before {
    if {[dict exists $after $name]} continue
    incr removed
    foreach {pin net} [lindex $state 3] { dict set touched $net 1 }
}

# REROUTE
# In the first round, rerouting only the changed nets and their neighbours
# stalled three times at 384 to 512 violations between the rails and clock
# root nets with their wider rule, after 64 router passes. The route stage
# routes the same top clean from its guides, so every signal net loses its
# wires there and is routed again from its guide, changed or not. The second
# round changes a few nets and reroutes only those, so that the rest keep
# the wires that its repair was timed on. The clock nets keep their wires.
# Their wider rule is taken off first, because the faults at which the first
# round's partial reroutes stalled lay between those wires and the rails.
set rerouted 0
if {$round == 1} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
} else {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
lappend lines "cells added $added, resized $resized, reconnected $reconnected, removed $removed, swapped to another Vt $swapped_vt; [dict size $touched] nets changed, $rerouted nets rerouted"
utl::info FLW 993 [lindex $lines end]

# ROUTING
# With nothing changed the routed wires stand, and the router is not run.
# On the top with the cfg_clk register port, the incremental route of the
# first round's 3,446 changed nets stopped on GRT-0232, while a full global
# route of the same database ended without overflow after three extra
# iterations. The first round reroutes every signal net anyway, so its
# guides are built again in full, as in the global-route stage.
if {$round == 1} {
    global_route -end_incremental -allow_congestion
    grt::clear
    global_route -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt -verbose
} else {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt
}
if {[dict size $touched] > 0 && $round == 2} {
    # The partial reroute of the top with the cfg_clk register port stopped
    # on DRT-1231 at a scan enable pin of an elastic-buffer flip-flop whose net
    # it had not touched. Such a pin's net loses its wires too, and the
    # reroute runs again. Should it stop otherwise, every signal net is routed
    # again from its guide, as in the first round.
    set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -droute_end_iter 20 -verbose 1} message]
        if {!$failed || $message ne "DRT-1231" || ![file exists $log_file]} break
        set input [open $log_file r]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $input]]
        close $input
        set net "NULL"
        set pin [lindex $pins end]
        foreach name [list $pin [string map {\\ {}} $pin]] {
            set iterm [expr {$name eq "" ? "NULL" : [$block findITerm $name]}]
            if {$iterm ne "NULL"} {
                set net [$iterm getNet]
                break
            }
        }
        if {$net eq "NULL" || [$net getWire] eq "NULL"} break
        odb::dbWire_destroy [$net getWire]
        lappend lines "the partial reroute stopped on DRT-1231 at $pin, so [$net getName] was rerouted too"
        utl::warn FLW 978 [lindex $lines end]
    }
    if {$failed} {
        set cause $message
        set rerouted 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
        lappend lines "the partial reroute stopped on $cause, so $rerouted nets were routed again"
        utl::warn FLW 979 [lindex $lines end]
    }
}
if {[dict size $touched] > 0 && ($round == 1 || [info exists cause])} {
    detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -droute_end_iter 64 -verbose 1
}
if {[dict size $touched] > 0 && [drt::detailed_route_num_drvs] > 0} {
    lappend lines "[drt::detailed_route_num_drvs] routing violations left for the route repair session"
    utl::warn FLW 966 [lindex $lines end]
    write_db $::env(RESULTS_DIR)/${stem}_unrepaired.odb
    set summary [open $report w]
    puts $summary [join $lines "\n"]
    close $summary
    exec env SCE_ECO_REPAIR=1 $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script_file >@ stdout 2>@ stderr
    exit
}
if {![design_is_routed -verbose]} { utl::error FLW 995 "nets left unrouted" }

sce_eco::finish $stem $report $lines w
