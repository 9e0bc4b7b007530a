# Sennet-RAE

Sennet-RAE is the receive-antenna adaptation engine of an LTE/NR handset modem. Once per slot it
takes the noise-whitened channel estimates of one grid (up to three 100 MHz carriers, four ports,
four receive branches), predicts the throughput of 16 receive-antenna hypotheses (six branch pairs at
ranks 1 and 2, the full set at ranks 1 to 4), reports them to the link-adaptation unit and tells the
RF front end which branches to keep and which rank to allow, through a hysteresis filter. It is eight
placements of one hardened partition, `rae_part` (four 256x128 SRAMs, a Gram unit, a floating-point
LDL solver, an MI table and 16 accumulators), and a top level, `rae_top`, on ASAP7 with RVT and LVT
cells only, at 800 MHz.

![rae_part after its clock tree (run part-cts-1)](runs/rae_part_cts.png)

The routed top (run top-route-1) is in `runs/rae_top_routed.png`.

**The design is not signed off.** The first full pass has routed the top without violations and
taken the partition through its tree to global routing; no level has GDS yet. The figures below
say which run gave them.

## Targets and results

| target | specification | measured | run / commit |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | partition placed and repaired: +0.2 ps (pipelined RTL); first full pass on the earlier RTL: -195.8 ps after the tree, -214.6 ps at global route; top routed: -27.2 ps in sign-off's timing check (clock-gate enable of the ingress), on the partition's views after its tree | part-place-4 / 0f04894; part-cts-1, part-grt-1 / 5889a8f; top-route-1 / 8bd66ac |
| hold at FF | >= 0 with 8 ps uncertainty | top routed: -8.6 ps (func, scan links in the fan-out taps), -82.7 ps (shift, `rst_n` into its synchronizer); partition after its tree +10.0 ps (flow's estimate) | top-route-1, part-cts-1 |
| decision latency | walk + 320 cycles (3,600 at GRAM_MULTS 8) | 3,418 cycles (locked goal 2,985 assumes 10 multipliers: open) | bench workload / d72b049 |
| partition size | estimate 28,000 cells; sign-off bar 84,000 | 117,064 cells, 11,944 flops at synthesis (open) | part-place-4 / 0f04894 |
| top size | estimate 12,000 cells; bar 36,000 | 20,024 cells placed | top-place-2 |
| GRAM_MULTS | 8 to 12, nearest the estimate | 8 | a6403f6 |
| no SLVT | none in any netlist or GDS | none in the synthesized netlists; no GDS yet | `scripts/check_vt.py` |
| RVT share | >= 30% of cells at each level | partition 71.3%, top 80.2% | part-cts-1, top-place-2 |
| partition utilization | 54% | 53.5% placed (pipelined RTL); 56.5% after the tree on the earlier RTL | part-place-4, part-cts-1 |
| channels | at most 12 um | 11.88 um channel, 11.664 um column gaps | top-place-2, `scripts/check_outline.py` |
| outline | 1.6:1, fixed at RTL freeze | partition 189.324 x 235.710 um, die 798.336 x 498.960 um by the plan's arithmetic (not fixed) | part-place-4 |
| static IR drop | 0.8% partition, 2.2% top | not measured on a routed level; the partition after its tree reads 4.5% at the timer's default activity, which overstates the power (2.5 W), so it is no sign-off figure | part-cts-1, `scripts/ir_split.py` |
| port-register skew | within the port budgets | partition after its tree: 70.1 ps spread at 183 port registers, slow corner | part-cts-1, `scripts/port_skew.sh` |
| function | testbench against the model | 11 of 11 runs pass; partition mutants pass; top mutants 25 of 30 and 13 of 20 (bars 26 and 14: open); coverage above 99% of lines and branches at both levels | signoff bench, mutants, coverage / d72b049, 722334e |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model, generators of the MI table and reciprocal seeds, model tests |
| `tb/` | the top-level testbench, unit benches, the scan flush bench, simulation models of the kit SRAM and clock gates |
| `tests/` | vectors written by the model, inputs of the own checks and their bad cases |
| `constraints/` | `func` and `shift` SDC of both levels |
| `flow/` | ORFS configuration and the project's Tcl and Python hooks |
| `scripts/` | the project's own checks: threshold mix, outline, scan flush, flat timing, port skew, IR split |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interfaces, microarchitecture, verification plan, design review, integration notes |
| `runs/` | run table, records, pictures and report excerpts |

## Tools

The machine's `signoff` command is the project's sign-off and is required; only SIGNOFF PASS counts
as signed off. Also needed: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD
and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout (with its Python module),
Python 3 with numpy and pytest.

## Use

    make test            # model tests, unit benches, bad cases of the own checks (the test command)
    make place-part      # partition through placement and repair
    make final-part      # partition through clock tree, routing and GDS
    make views           # hand-off views of both levels in build/views
    make signoff         # every level to GDS, signoff on each, then the own checks
    signoff run signoff/rae_top.toml --only lock,design,bench,mutants

`build/` is where every result goes; the flow reruns a stage only when the content of its inputs
changes.

## Open

Listed in `signoff/pending`: the locked latency goal, which was set for 10 multipliers, the
partition's size, and the top's mutants, whose survivors give no difference at the ports. The first
full pass ran on the RTL before the solver's last pipelining (5889a8f): its partition reached
global routing with its tree at -195.8 ps, where the repair's incremental route stopped on
congestion, and the top was routed with no violations on that partition's views. Sign-off's timing
check on the routed top (`runs/top-route-1_signoff_timing.txt`) fails on slack, slew at the reset
synchronizer, clock slew at 17 report registers and 244 nets without parasitics (the tree's delay
chains). Detailed routing of the partition, GDS, the hand-off views and the complete sign-off runs
of both levels are not done. The merged RTL (three-stage multiplier, balanced reciprocal, a reset copy per
unit) places the partition at +0.2 ps and has not been through a tree or routing yet. The outline
is not fixed, because the RTL is not frozen.
