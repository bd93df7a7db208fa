# fails: scan
# A flip-flop without scan, as the flow's own mapping would leave it.
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set flop [odb::dbInst_create $block $master plain_flop]
set core [$block getCoreArea]
$flop setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$flop setPlacementStatus PLACED
