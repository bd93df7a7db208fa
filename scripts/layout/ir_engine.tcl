proc fail {message} {
    puts "FAIL ir_engine_placement: $message"
    exit 1
}

proc microns {value} {
    global dbu
    return [format %.4f [expr {double($value) / $dbu}]]
}

proc box {rect} {
    return "[microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]"
}

# INPUTS
# OpenROAD passes no script arguments, so the two databases and the output
# file come from the environment.
foreach name {IR_ENGINE_TOP_DB IR_ENGINE_PART_DB IR_ENGINE_PLACEMENT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {[catch {read_db $::env(IR_ENGINE_TOP_DB)} message]} {
    fail "cannot read $::env(IR_ENGINE_TOP_DB): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set part_db [odb::dbDatabase_create]
if {[catch {odb::read_db $part_db $::env(IR_ENGINE_PART_DB)} message]} {
    fail "cannot read $::env(IR_ENGINE_PART_DB): $message"
}
set part_block [[$part_db getChip] getBlock]
set part_name [$part_block getName]
if {[$part_block getDbUnitsPerMicron] != $dbu} {
    fail "the two databases differ in units per micron"
}

set output [open $::env(IR_ENGINE_PLACEMENT) w]
puts $output "units $dbu"
puts $output "top [$block getName] [box [$block getDieArea]]"

# PARTITION OUTLINE AND SUPPLY PINS
puts $output "partition $part_name [box [$part_block getDieArea]]"
foreach net [$part_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach rect [$pin getBoxes] {
                if {[$rect getTechLayer] eq "NULL"} continue
                puts $output "partition_pin [$net getName] [[$rect getTechLayer] getName] [box $rect]"
            }
        }
    }
}

# INSTANCES AND THEIR SUPPLY PINS IN THE DIE
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $part_name} continue
    incr count
    set name [$inst getName]
    puts $output "instance $name [$inst getOrient] [box [$inst getBBox]] [microns [$master getWidth]] [microns [$master getHeight]]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            puts $output "pin $name [$net getName] [$layer getName] [box $rect]"
        }
    }
}
close $output
puts "ir_engine placement: $count instances of $part_name in [$block getName], written to $::env(IR_ENGINE_PLACEMENT)"
