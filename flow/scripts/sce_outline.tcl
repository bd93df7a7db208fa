set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set area_unit [expr {double($dbu) * $dbu}]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]

# PARTITION ROW
# Four partitions on a 100 um pitch, 3 um in from the side edges of a die
# 400 um wide, so each has a 6 um channel to the next.
set die_width 400.0
set partition [$db findMaster sce_part]
if {$partition eq "NULL"} { utl::error FLW 821 "no sce_part abstract is loaded" }
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
if {abs($partition_width - 94.0) > 0.001} {
    utl::error FLW 822 "sce_part is $partition_width um wide; the row needs 94 um"
}

# STRIP AREA
# The strip holds the scan netlist of the top, the hold buffers of the SRAM
# inputs and an allowance for the tree and repair, at 54% with the macros.
set target_utilization 0.54
set growth 0.15
set hold_buffers_per_input 5
set hold_buffer_area [expr {[[$db findMaster HB1xp67_ASAP7_75t_R] getArea] / $area_unit}]

set cell_area 0.0
set cells 0
set macro_area 0.0
set sram_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "sce_part"} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getArea] / $area_unit}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr sram_inputs }
        }
        continue
    }
    set cell_area [expr {$cell_area + [$master getArea] / $area_unit}]
    incr cells
}
set hold_area [expr {$sram_inputs * $hold_buffers_per_input * $hold_buffer_area}]
set strip_area [expr {(($cell_area + $hold_area) * (1 + $growth) + $macro_area) / $target_utilization}]

# STRIP HEIGHT
# Whole rows, and never lower than an upright elastic-buffer SRAM, a routing
# band and a row below it. The SRAMs cannot be turned, so the strip is set by
# them and not by the utilization.
set ebuf [$db findMaster fakeram_256x64]
set ebuf_height [expr {[$ebuf getHeight] / double($dbu)}]
set strip_rows [expr {int(ceil($strip_area / $die_width / $row_height))}]

# ROUTING BAND
# Over an upright SRAM only M6 runs east-west, about 500 tracks at the strip's
# height after straps and the router's reserve. Up to 940 nets cross the strip
# beside the SRAM above the middle channel, so a band of full rows is left
# under the SRAMs. At about 38 horizontal tracks a micron on M2, M4 and M6,
# 16 um carries the rest with a fifth in reserve.
set band 16.0
set min_rows [expr {int(ceil(($ebuf_height + $band + $row_height) / $row_height))}]
if {$strip_rows < $min_rows} { set strip_rows $min_rows }
set strip_bottom [expr {ceil($partition_height / $row_height - 1e-6) * $row_height}]

# The rows stop one row short of the south and north edges, so that no rail
# lies on the die boundary.
set die_height [expr {$strip_bottom + ($strip_rows + 1) * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $row_height $die_width [expr {$die_height - $row_height}]]
utl::info FLW 823 [format "scan netlist: %d cells, %.1f um2; %d SRAM inputs, %.1f um2 of hold buffers; macros %.1f um2" \
    $cells $cell_area $sram_inputs $hold_area $macro_area]
utl::info FLW 824 [format "strip: %.0f um2 at %.0f%% needs %d rows, the SRAMs %d; %d rows (%.2f um) above the %.2f um partitions; die %.3f x %.3f um" \
    $strip_area [expr {100 * $target_utilization}] [expr {int(ceil($strip_area / $die_width / $row_height))}] $min_rows \
    $strip_rows [expr {$strip_rows * $row_height}] $partition_height $die_width $die_height]
