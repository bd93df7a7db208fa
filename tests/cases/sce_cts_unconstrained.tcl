# fails: FLW-0934
# The clock gate of the output adder's sum register passes no clock, as a
# broken clock net would, so the registers behind it capture nothing.
set_disable_timing [get_cells u_correct.u_sum_gate.u_icg]
