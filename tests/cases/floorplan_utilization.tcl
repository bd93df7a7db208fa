# fails: utilization
# Decap cells up to 65% of the core, as an RTL far beyond its planned size would fill it.
set master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]
set area 0.0
foreach inst [$block getInsts] { set area [expr {$area + [[$inst getMaster] getArea]}] }
set count [expr {int(ceil((0.65 * [[$block getCoreArea] area] - $area) / [$master getArea]))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master extra_$index
}
