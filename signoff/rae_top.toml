# Sennet-RAE top level: sign-off configuration
# The bump feed points are written from the floorplan by flow/rae_top/bumps.py (make bumps-top)
include = ["signoff/rae_top.limits.toml", "flow/rae_top/bumps.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/rae_top/results/asap7/rae_top/base/1_2_yosys.v"
odb = "build/rae_top/results/asap7/rae_top/base/6_final.odb"
gds = "build/rae_top/results/asap7/rae_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "rae_part"
lef = "build/views/rae_part.lef"
gds = "build/views/rae_part.gds"
lib = { slow = "build/views/rae_part_slow.lib", typical = "build/views/rae_part_typical.lib", fast = "build/views/rae_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rae_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rae_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and stitched by clock domain after placement"
