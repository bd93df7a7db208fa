include = "signoff/sce_part.limits.toml"
design = "designs/sce_part.json"
patience = 3

[files]
synth = "build/sce_part/results/1_2_yosys.v"
odb = "build/sce_part/results/6_final.odb"
gds = "build/sce_part/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_part_shift.sdc"]

# Power-virus window: the workload run's third replayed sub-frame, with the
# third live sub-frame splatting beside it
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Views for the top, kept in the repository
[[rebuilt]]
committed = "views/sce_part.lef"
built = "build/sce_part/abstract/sce_part.lef"

[[rebuilt]]
committed = "views/sce_part_slow.lib"
built = "build/sce_part/abstract/sce_part_slow.lib"

[[rebuilt]]
committed = "views/sce_part_typ.lib"
built = "build/sce_part/abstract/sce_part_typ.lib"

[[rebuilt]]
committed = "views/sce_part_fast.lib"
built = "build/sce_part/abstract/sce_part_fast.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["cbus_wdata[12]", "cbus_wdata[13]", "cbus_wdata[14]", "cbus_wdata[15]", "cbus_wdata[28]", "cbus_wdata[29]", "cbus_wdata[30]", "cbus_wdata[31]"]
reason = "a coefficient word holds two 12-bit coefficients in bits 11 to 0 and 27 to 16, and the partition registers hold nothing else, so the other write-data bits of the register bus are read by no register of the partition"

# Port budgets from the top's register groups above each spine (the specification's Partition port budgets)
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fsbus_in_*"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fsbus_out_*"
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The main bench sees the partition only through the top, which never reads
# ctl_blur_done outside a blur. This bench holds the partition's control
# outputs to the interface note at its own ports.
[[extra_bench]]
top = "sce_part_tb"
files = ["tb/sce_part_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
