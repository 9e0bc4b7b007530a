# Sennet-RAE partition: sign-off configuration
include = "signoff/rae_part.limits.toml"
design = "designs/rae_part.json"
patience = 4

[files]
synth = "build/rae_part/results/asap7/rae_part/base/1_2_yosys.v"
odb = "build/rae_part/results/asap7/rae_part/base/6_final.odb"
gds = "build/rae_part/results/asap7/rae_part/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rae_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rae_part.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after placement"
