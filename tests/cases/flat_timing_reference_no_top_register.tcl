# fails: reference
# phase: constraints
# core_clk's root buffer at the port is cut off before the constraints are
# read, so no register of the top, nor of a partition, gets core_clk, and no
# port budget reference can be taken for it.
foreach pin [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] {
    disconnect_pin core_clk $pin
}
