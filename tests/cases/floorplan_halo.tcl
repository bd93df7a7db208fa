# fails: keep-outs
# One logic cell moved next to a bank's pins, inside its halo.
foreach inst [$block getInsts] {
    if {[string match NAND2* [[$inst getMaster] getName]]} {
        set cell $inst
        break
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bank [$inst getBBox]
        break
    }
}
$cell setLocation [expr {[$bank xMax] + 100}] [expr {[$bank yMin] + 2700}]
