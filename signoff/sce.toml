include = "signoff/sce.limits.toml"
design = "designs/sce.json"

[files]
synth = "build/sce/results/1_2_yosys.v"
odb = "build/sce/results/6_final.odb"
gds = "build/sce/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["replay_tdata[32]", "replay_tdata[33]", "replay_tdata[34]", "replay_tdata[35]", "replay_tdata[36]", "replay_tdata[37]", "replay_tdata[38]", "replay_tdata[39]", "replay_tdata[40]", "replay_tdata[41]", "replay_tdata[42]", "replay_tdata[43]", "replay_tdata[44]", "replay_tdata[45]", "replay_tdata[46]", "replay_tdata[47]"]
reason = "the replay stream has the live stream's format, but correction reads only I, Q and the sample's place in the frame; the coarse range selects a bin only when splatting, and flag bit 0 does not keep a replayed sample from being corrected, so bits 47 to 32 are read by no register"

# Resets: asserted at any time, released through two stages of their own clock
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset clears its synchroniser asynchronously and is released through its two stages"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers in scan test, so the tester drives every reset straight from its pin and holds it while the chains shift"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.link_request"]
to = ["u_regport.u_request_sync.stage1"]
reason = "the register port's link request is sampled by a two-stage synchroniser on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.done"]
to = ["u_regport.u_done_sync.stage1"]
reason = "the done flag returns to cfg_clk through a two-stage synchroniser and completes the link"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2_n"]
to = ["u_regport.u_link_reset_sync.stage1"]
reason = "the core reset clears the register port's link on cfg_clk through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regport.field_we", "u_regport.field_addr", "u_regport.field_wdata"]
reason = "the write flag, address and data are held in cfg_clk registers from the rise of the link request until the link has returned, and the core's capture gate opens only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_data"]
reason = "the read result is held in a core_clk register from the rise of the done flag until the next access, and the cfg_clk result gate opens only once the synchronised done flag is seen"

[[macro]]
name = "sce_part"
lef = "build/sce_part/abstract/sce_part.lef"
gds = "build/sce_part/results/6_final.gds"
lib = { slow = "build/sce_part/abstract/sce_part_slow.lib", typical = "build/sce_part/abstract/sce_part_typ.lib", fast = "build/sce_part/abstract/sce_part_fast.lib" }

# The engine's views for chip integration, written by make handoff
[[rebuilt]]
committed = "views/sce.lef"
built = "build/handoff/sce.lef"

[[rebuilt]]
committed = "views/sce_slow.lib"
built = "build/handoff/sce_slow.lib"

[[rebuilt]]
committed = "views/sce_typ.lib"
built = "build/handoff/sce_typ.lib"

[[rebuilt]]
committed = "views/sce_fast.lib"
built = "build/handoff/sce_fast.lib"

# Shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name = "live_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "replay_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fsbus_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports in functional mode are timed like a spine signal, so the scan-in pins keep their checks
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and static test inputs have a driver and no budget
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[coverage.exclude]]
module = "sce_regport"
text = ["default: begin"]
reason = "the access state is a 3-bit code of six states, loaded only with named states from reset on, so codes 6 and 7 never occur and the default that returns such a code to WAIT_REQUEST is reached by no input"

[[coverage.exclude]]
module = "sce_sequencer"
text = ["default: begin"]
reason = "the sub-frame state is a 4-bit code of ten states, loaded only with named states from reset on, so codes 10 to 15 never occur and the default that returns such a code to RESET_CLEAR is reached by no input"

# Power in the workload run's window inside the third replayed sub-frame, with
# the third live one splatting beside it. The sources are the M9 straps under
# each 16 um bump pad, VDD and VSS alternating on a 50 um grid, as the grid
# check of the floorplan (flow/scripts/sce_grid_check.tcl) writes them.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [
    ["M9", 22.000, 19.000], ["M9", 22.000, 25.000], ["M9", 22.000, 31.000], ["M9", 28.000, 19.000], ["M9", 28.000, 25.000], ["M9", 28.000, 31.000],
    ["M9", 22.000, 119.000], ["M9", 22.000, 125.000], ["M9", 22.000, 131.000], ["M9", 28.000, 119.000], ["M9", 28.000, 125.000], ["M9", 28.000, 131.000],
    ["M9", 22.000, 219.000], ["M9", 22.000, 225.000], ["M9", 22.000, 231.000], ["M9", 28.000, 219.000], ["M9", 28.000, 225.000], ["M9", 28.000, 231.000],
    ["M9", 70.000, 69.000], ["M9", 70.000, 75.000], ["M9", 70.000, 81.000], ["M9", 76.000, 69.000], ["M9", 76.000, 75.000], ["M9", 76.000, 81.000],
    ["M9", 82.000, 69.000], ["M9", 82.000, 75.000], ["M9", 82.000, 81.000], ["M9", 70.000, 169.000], ["M9", 70.000, 175.000], ["M9", 70.000, 181.000],
    ["M9", 76.000, 169.000], ["M9", 76.000, 175.000], ["M9", 76.000, 181.000], ["M9", 82.000, 169.000], ["M9", 82.000, 175.000], ["M9", 82.000, 181.000],
    ["M9", 118.000, 19.000], ["M9", 118.000, 25.000], ["M9", 118.000, 31.000], ["M9", 124.000, 19.000], ["M9", 124.000, 25.000], ["M9", 124.000, 31.000],
    ["M9", 130.000, 19.000], ["M9", 130.000, 25.000], ["M9", 130.000, 31.000], ["M9", 118.000, 119.000], ["M9", 118.000, 125.000], ["M9", 118.000, 131.000],
    ["M9", 124.000, 119.000], ["M9", 124.000, 125.000], ["M9", 124.000, 131.000], ["M9", 130.000, 119.000], ["M9", 130.000, 125.000], ["M9", 130.000, 131.000],
    ["M9", 118.000, 219.000], ["M9", 118.000, 225.000], ["M9", 118.000, 231.000], ["M9", 124.000, 219.000], ["M9", 124.000, 225.000], ["M9", 124.000, 231.000],
    ["M9", 130.000, 219.000], ["M9", 130.000, 225.000], ["M9", 130.000, 231.000], ["M9", 172.000, 69.000], ["M9", 172.000, 75.000], ["M9", 172.000, 81.000],
    ["M9", 178.000, 69.000], ["M9", 178.000, 75.000], ["M9", 178.000, 81.000], ["M9", 172.000, 169.000], ["M9", 172.000, 175.000], ["M9", 172.000, 181.000],
    ["M9", 178.000, 169.000], ["M9", 178.000, 175.000], ["M9", 178.000, 181.000], ["M9", 220.000, 19.000], ["M9", 220.000, 25.000], ["M9", 220.000, 31.000],
    ["M9", 226.000, 19.000], ["M9", 226.000, 25.000], ["M9", 226.000, 31.000], ["M9", 232.000, 19.000], ["M9", 232.000, 25.000], ["M9", 232.000, 31.000],
    ["M9", 220.000, 119.000], ["M9", 220.000, 125.000], ["M9", 220.000, 131.000], ["M9", 226.000, 119.000], ["M9", 226.000, 125.000], ["M9", 226.000, 131.000],
    ["M9", 232.000, 119.000], ["M9", 232.000, 125.000], ["M9", 232.000, 131.000], ["M9", 220.000, 219.000], ["M9", 220.000, 225.000], ["M9", 220.000, 231.000],
    ["M9", 226.000, 219.000], ["M9", 226.000, 225.000], ["M9", 226.000, 231.000], ["M9", 232.000, 219.000], ["M9", 232.000, 225.000], ["M9", 232.000, 231.000],
    ["M9", 268.000, 69.000], ["M9", 268.000, 75.000], ["M9", 268.000, 81.000], ["M9", 274.000, 69.000], ["M9", 274.000, 75.000], ["M9", 274.000, 81.000],
    ["M9", 280.000, 69.000], ["M9", 280.000, 75.000], ["M9", 280.000, 81.000], ["M9", 268.000, 169.000], ["M9", 268.000, 175.000], ["M9", 268.000, 181.000],
    ["M9", 274.000, 169.000], ["M9", 274.000, 175.000], ["M9", 274.000, 181.000], ["M9", 280.000, 169.000], ["M9", 280.000, 175.000], ["M9", 280.000, 181.000],
    ["M9", 322.000, 19.000], ["M9", 322.000, 25.000], ["M9", 322.000, 31.000], ["M9", 328.000, 19.000], ["M9", 328.000, 25.000], ["M9", 328.000, 31.000],
    ["M9", 322.000, 119.000], ["M9", 322.000, 125.000], ["M9", 322.000, 131.000], ["M9", 328.000, 119.000], ["M9", 328.000, 125.000], ["M9", 328.000, 131.000],
    ["M9", 322.000, 219.000], ["M9", 322.000, 225.000], ["M9", 322.000, 231.000], ["M9", 328.000, 219.000], ["M9", 328.000, 225.000], ["M9", 328.000, 231.000],
    ["M9", 370.000, 69.000], ["M9", 370.000, 75.000], ["M9", 370.000, 81.000], ["M9", 376.000, 69.000], ["M9", 376.000, 75.000], ["M9", 376.000, 81.000],
    ["M9", 382.000, 69.000], ["M9", 382.000, 75.000], ["M9", 382.000, 81.000], ["M9", 370.000, 169.000], ["M9", 370.000, 175.000], ["M9", 370.000, 181.000],
    ["M9", 376.000, 169.000], ["M9", 376.000, 175.000], ["M9", 376.000, 181.000], ["M9", 382.000, 169.000], ["M9", 382.000, 175.000], ["M9", 382.000, 181.000],
]
sources.VSS = [
    ["M9", 19.000, 69.000], ["M9", 19.000, 75.000], ["M9", 19.000, 81.000], ["M9", 25.000, 69.000], ["M9", 25.000, 75.000], ["M9", 25.000, 81.000],
    ["M9", 31.000, 69.000], ["M9", 31.000, 75.000], ["M9", 31.000, 81.000], ["M9", 19.000, 169.000], ["M9", 19.000, 175.000], ["M9", 19.000, 181.000],
    ["M9", 25.000, 169.000], ["M9", 25.000, 175.000], ["M9", 25.000, 181.000], ["M9", 31.000, 169.000], ["M9", 31.000, 175.000], ["M9", 31.000, 181.000],
    ["M9", 67.000, 19.000], ["M9", 67.000, 25.000], ["M9", 67.000, 31.000], ["M9", 73.000, 19.000], ["M9", 73.000, 25.000], ["M9", 73.000, 31.000],
    ["M9", 79.000, 19.000], ["M9", 79.000, 25.000], ["M9", 79.000, 31.000], ["M9", 67.000, 119.000], ["M9", 67.000, 125.000], ["M9", 67.000, 131.000],
    ["M9", 73.000, 119.000], ["M9", 73.000, 125.000], ["M9", 73.000, 131.000], ["M9", 79.000, 119.000], ["M9", 79.000, 125.000], ["M9", 79.000, 131.000],
    ["M9", 67.000, 219.000], ["M9", 67.000, 225.000], ["M9", 67.000, 231.000], ["M9", 73.000, 219.000], ["M9", 73.000, 225.000], ["M9", 73.000, 231.000],
    ["M9", 79.000, 219.000], ["M9", 79.000, 225.000], ["M9", 79.000, 231.000], ["M9", 121.000, 69.000], ["M9", 121.000, 75.000], ["M9", 121.000, 81.000],
    ["M9", 127.000, 69.000], ["M9", 127.000, 75.000], ["M9", 127.000, 81.000], ["M9", 133.000, 69.000], ["M9", 133.000, 75.000], ["M9", 133.000, 81.000],
    ["M9", 121.000, 169.000], ["M9", 121.000, 175.000], ["M9", 121.000, 181.000], ["M9", 127.000, 169.000], ["M9", 127.000, 175.000], ["M9", 127.000, 181.000],
    ["M9", 133.000, 169.000], ["M9", 133.000, 175.000], ["M9", 133.000, 181.000], ["M9", 169.000, 19.000], ["M9", 169.000, 25.000], ["M9", 169.000, 31.000],
    ["M9", 175.000, 19.000], ["M9", 175.000, 25.000], ["M9", 175.000, 31.000], ["M9", 181.000, 19.000], ["M9", 181.000, 25.000], ["M9", 181.000, 31.000],
    ["M9", 169.000, 119.000], ["M9", 169.000, 125.000], ["M9", 169.000, 131.000], ["M9", 175.000, 119.000], ["M9", 175.000, 125.000], ["M9", 175.000, 131.000],
    ["M9", 181.000, 119.000], ["M9", 181.000, 125.000], ["M9", 181.000, 131.000], ["M9", 169.000, 219.000], ["M9", 169.000, 225.000], ["M9", 169.000, 231.000],
    ["M9", 175.000, 219.000], ["M9", 175.000, 225.000], ["M9", 175.000, 231.000], ["M9", 181.000, 219.000], ["M9", 181.000, 225.000], ["M9", 181.000, 231.000],
    ["M9", 217.000, 69.000], ["M9", 217.000, 75.000], ["M9", 217.000, 81.000], ["M9", 223.000, 69.000], ["M9", 223.000, 75.000], ["M9", 223.000, 81.000],
    ["M9", 229.000, 69.000], ["M9", 229.000, 75.000], ["M9", 229.000, 81.000], ["M9", 217.000, 169.000], ["M9", 217.000, 175.000], ["M9", 217.000, 181.000],
    ["M9", 223.000, 169.000], ["M9", 223.000, 175.000], ["M9", 223.000, 181.000], ["M9", 229.000, 169.000], ["M9", 229.000, 175.000], ["M9", 229.000, 181.000],
    ["M9", 271.000, 19.000], ["M9", 271.000, 25.000], ["M9", 271.000, 31.000], ["M9", 277.000, 19.000], ["M9", 277.000, 25.000], ["M9", 277.000, 31.000],
    ["M9", 283.000, 19.000], ["M9", 283.000, 25.000], ["M9", 283.000, 31.000], ["M9", 271.000, 119.000], ["M9", 271.000, 125.000], ["M9", 271.000, 131.000],
    ["M9", 277.000, 119.000], ["M9", 277.000, 125.000], ["M9", 277.000, 131.000], ["M9", 283.000, 119.000], ["M9", 283.000, 125.000], ["M9", 283.000, 131.000],
    ["M9", 271.000, 219.000], ["M9", 271.000, 225.000], ["M9", 271.000, 231.000], ["M9", 277.000, 219.000], ["M9", 277.000, 225.000], ["M9", 277.000, 231.000],
    ["M9", 283.000, 219.000], ["M9", 283.000, 225.000], ["M9", 283.000, 231.000], ["M9", 319.000, 69.000], ["M9", 319.000, 75.000], ["M9", 319.000, 81.000],
    ["M9", 325.000, 69.000], ["M9", 325.000, 75.000], ["M9", 325.000, 81.000], ["M9", 331.000, 69.000], ["M9", 331.000, 75.000], ["M9", 331.000, 81.000],
    ["M9", 319.000, 169.000], ["M9", 319.000, 175.000], ["M9", 319.000, 181.000], ["M9", 325.000, 169.000], ["M9", 325.000, 175.000], ["M9", 325.000, 181.000],
    ["M9", 331.000, 169.000], ["M9", 331.000, 175.000], ["M9", 331.000, 181.000], ["M9", 367.000, 19.000], ["M9", 367.000, 25.000], ["M9", 367.000, 31.000],
    ["M9", 373.000, 19.000], ["M9", 373.000, 25.000], ["M9", 373.000, 31.000], ["M9", 379.000, 19.000], ["M9", 379.000, 25.000], ["M9", 379.000, 31.000],
    ["M9", 367.000, 119.000], ["M9", 367.000, 125.000], ["M9", 367.000, 131.000], ["M9", 373.000, 119.000], ["M9", 373.000, 125.000], ["M9", 373.000, 131.000],
    ["M9", 379.000, 119.000], ["M9", 379.000, 125.000], ["M9", 379.000, 131.000], ["M9", 367.000, 219.000], ["M9", 367.000, 225.000], ["M9", 367.000, 231.000],
    ["M9", 373.000, 219.000], ["M9", 373.000, 225.000], ["M9", 373.000, 231.000], ["M9", 379.000, 219.000], ["M9", 379.000, 225.000], ["M9", 379.000, 231.000],
]
