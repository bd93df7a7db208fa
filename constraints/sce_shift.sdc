# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk fab_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk cfg_clk}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The elastic-buffer SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Scan test: the reset synchronisers pass their pins straight through.
set_case_analysis 1 [get_ports test_mode]

# PORTS
set live_in [get_ports {live_tvalid live_tdata[*] live_tuser live_tlast}]
set replay_in [get_ports {replay_tvalid replay_tdata[*] replay_tuser replay_tlast}]
set out_out [get_ports {out_tvalid out_tdata[*] out_tuser out_tlast}]
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set fsbus_in [get_ports {fsbus_in_data[*] fsbus_in_ctrl[*]}]
set fsbus_out [get_ports {fsbus_out_data[*] fsbus_out_ctrl[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [concat [get_ports {live_tready replay_tready reg_ack reg_rdata[*]}] $out_out $fsbus_out [get_ports {scan_out[*]}]]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]
set cfg [at_mean_arrival cfg_clk]

# Scan enable reaches the scan flip-flops and clock gates of all three clocks.
# It is timed from core_clk alone, as in the partition, where a second reference
# on fab_clk failed hold at every core_clk flip-flop.
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Chains on core_clk: four of each partition and three of the top
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 20 21 22}
set core_scan_in [get_ports [lmap chain $core_chains { string cat scan_in\[ $chain \] }]]
set core_scan_out [get_ports [lmap chain $core_chains { string cat scan_out\[ $chain \] }]]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Chains on fab_clk: one of each partition and one of the top
set fab_chains {16 17 18 19 23}
set fab_scan_in [get_ports [lmap chain $fab_chains { string cat scan_in\[ $chain \] }]]
set fab_scan_out [get_ports [lmap chain $fab_chains { string cat scan_out\[ $chain \] }]]
set_input_delay {*}$fab -max 3000 $fab_scan_in
set_input_delay {*}$fab -min 0 $fab_scan_in
set_output_delay {*}$fab -max 3000 $fab_scan_out
set_output_delay {*}$fab -min 0 $fab_scan_out

# Chain on cfg_clk
set_input_delay {*}$cfg -max 3000 [get_ports {scan_in[24]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$cfg -max 3000 [get_ports {scan_out[24]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[24]}]

# Functional ports keep their budgets
set_input_delay {*}$core -max 410 $live_in
set_input_delay {*}$core -min 0 $live_in
set_output_delay {*}$core -max 410 [get_ports live_tready]
set_output_delay {*}$core -min 0 [get_ports live_tready]
set_input_delay {*}$core -max 455 $replay_in
set_input_delay {*}$core -min 0 $replay_in
set_output_delay {*}$core -max 455 [get_ports replay_tready]
set_output_delay {*}$core -min 0 [get_ports replay_tready]
set_input_delay {*}$core -max 365 [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]
set_output_delay {*}$core -max 365 $out_out
set_output_delay {*}$core -min 0 $out_out
set_input_delay {*}$fab -max 500 $fsbus_in
set_input_delay {*}$fab -min 0 $fsbus_in
set_output_delay {*}$fab -max 500 $fsbus_out
set_output_delay {*}$fab -min 0 $fsbus_out
set_input_delay {*}$cfg -max 2000 $register_in
set_input_delay {*}$cfg -min 0 $register_in
set_output_delay {*}$cfg -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# CROSSINGS AND ASYNCHRONOUS INPUTS
# The reset pins stay asynchronous in scan test. Through the bypass they reach
# the distributed reset registers of every domain and the synchronisers, which
# the bound covers. They also reach live_tready, replay_tready and reg_ack
# through gates. Those outputs carry no shift data, and against reg_ack's
# 2.0 ns output budget a 0.9 ns bound could never be met.
set reset_pins [get_ports {core_rst_n fab_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency 900 -from $reset_pins -to [concat [all_registers -data_pins] [all_registers -async_pins]]
set_false_path -hold -from $reset_pins

# The register port's link request is sampled by its two-stage synchroniser
# on core_clk.
set request_sync [get_pins {u_regport.u_request_sync.stage1*/D}]
set_max_delay -ignore_clock_latency 900 -from [get_clocks cfg_clk] -to $request_sync
set_false_path -hold -from [get_clocks cfg_clk] -to $request_sync

# The write flag, address and data of an access are held in cfg_clk registers
# from the cycle in which the link request rises until the link has returned.
# They are captured on core_clk only once the synchronised request has been
# seen, two core_clk cycles or more after they were launched with it.
# Synthesis names some of the capture registers after the outputs that they
# drive, so the bound starts at the held registers.
set held_fields [get_cells {u_regport.field_*}]
set_max_delay -ignore_clock_latency 900 -from $held_fields -to [get_clocks core_clk]
set_false_path -hold -from $held_fields -to [get_clocks core_clk]

# The done flag is sampled by the acknowledge synchroniser on cfg_clk.
set done_sync [get_pins {u_regport.u_done_sync.stage1*/D}]
set_max_delay -ignore_clock_latency 900 -from [get_clocks core_clk] -to $done_sync
set_false_path -hold -from [get_clocks core_clk] -to $done_sync

# The register port's link takes the core reset through a synchroniser on
# cfg_clk. With the bypass it comes straight from core_rst_n, under the reset
# pins' bound above.

# The read result is held in a core_clk register from the rise of the done
# flag until the next access, and is taken on cfg_clk only once the
# synchronised done flag has been seen.
set read_result [get_cells {u_regport.read_data*}]
set_max_delay -ignore_clock_latency 900 -from $read_result -to [get_clocks cfg_clk]
set_false_path -hold -from $read_result -to [get_clocks cfg_clk]
