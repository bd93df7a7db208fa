# fails: FLW-0939
# A partition latency beyond the latest register arrival of its view.
set ::env(SCE_PART_LATENCY) {core_clk 900 fab_clk 150}
