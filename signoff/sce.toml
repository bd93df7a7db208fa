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

[[macro]]
name = "sce_part"
lef = "build/sce_part/abstract/sce_part.lef"
lib = { slow = "build/sce_part/abstract/sce_part_slow.lib", typical = "build/sce_part/abstract/sce_part_typ.lib", fast = "build/sce_part/abstract/sce_part_fast.lib" }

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
