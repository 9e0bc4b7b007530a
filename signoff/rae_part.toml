# Sennet-RAE partition: sign-off configuration
include = "signoff/rae_part.limits.toml"
design = "designs/rae_part.json"
patience = 4

[files]
synth = "build/rae_part/results/asap7/rae_part/base/1_2_yosys.v"
odb = "build/rae_part/results/asap7/rae_part/base/6_final.odb"
gds = "build/rae_part/results/asap7/rae_part/base/6_final.gds"

[power]
# Each SRAM at 4 mW, as the specification assumes
macro_mw.fakeram_256x128 = 4.0
# The first walk of the workload, a full grid (3 carriers, 4 ports): walk_start to walk_done of u_part_0
from_ns = 8425.625
to_ns = 12655.625

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rae_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rae_part.shift.sdc"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer and its clock gates take their test enable from scan_en, so nothing inside reads test_mode; the port stands so that the partition's scan ports are those of the plan"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after placement"

# Port budgets of the partition, derived in the specification from the top's channel: the top keeps
# 500 ps of each cycle for its register and the channel, as in the partition's constraints.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
