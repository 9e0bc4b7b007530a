# Sennet-RAE top level: sign-off configuration
# The bump feed points are written from the floorplan by flow/rae_top/bumps.py (make bumps-top)
include = ["signoff/rae_top.limits.toml", "flow/rae_top/bumps.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/rae_top/results/asap7/rae_top/base/1_2_yosys.v"
odb = "build/rae_top/results/asap7/rae_top/base/6_final.odb"
gds = "build/rae_top/results/asap7/rae_top/base/6_final.gds"

[power]
# The first walk of the workload, a full grid (3 carriers, 4 ports) in all eight partitions at once
from_ns = 8425.625
to_ns = 12655.625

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

# Clock-domain crossings and asynchronous inputs (specification, section Clocking and resets;
# interface, section Configuration transfer)
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.config_ack", "u_cfg_cdc.config_request", "u_cfg_cdc.status_ack", "u_cfg_cdc.status_request"]
reason = "levels of the four-phase handshakes of the configuration and status copies, each taken through a two-flop rae_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.stage1"]
modes = ["func"]
reason = "the main reset input, sampled only by the first flop of the two-flop reset synchronizer of clk, so that its assertion and its release both pass two flops before the domain sees them"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1"]
modes = ["func"]
reason = "the APB reset input, sampled only by the first flop of the two-flop reset synchronizer of pclk, so that its assertion and its release both pass two flops before the domain sees them"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.config_hold"]
to = ["u_cfg_cdc.snap_carriers", "u_cfg_cdc.snap_hyst", "u_cfg_cdc.snap_margin", "u_cfg_cdc.snap_ports", "u_cfg_cdc.snap_scale"]
reason = "the configuration word held by pclk from its ack until the request falls; clk loads it only when the synchronized ack is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.status_hold"]
to = ["u_cfg_cdc.status_sample", "u_cfg_cdc.sample_good"]
reason = "the status word held by clk while its request is up; pclk samples it on the synchronized request and keeps the sample only if it still equals the hold register one cycle later"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part_*.scan_in"]
modes = ["func"]
reason = "scan data in the functional mode, where scan_en holds every scan input unselected; shift mode times these paths at 10 ns"
