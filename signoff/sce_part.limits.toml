kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5                  # 3% at 1.25x power-virus power, shared with the top's 1.9%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 3.0    # one access a cycle: a slice bank's steady rate for a whole sub-frame under the power virus

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Outline at RTL freeze: 94 um on the 100 um partition pitch by 194.4 um, which
# puts the routed cells, taps and banks at the 52% utilization target.
[[goal]]
figure = "die_area_um2"
max = 18274
